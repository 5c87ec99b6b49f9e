# NOTCH PATCHES OF A ROUTED LAYOUT
# Finds, on each routing layer, every place where the layer's metal is closer to itself than the
# layer's space or notch rule (the kit's Mn.b, 0.21 um on Metal2 to Metal5, and TM1.b, 1.64 um on
# TopMetal1), measured Euclidean on the merged layer as the kit's deck measures it, and gives for
# each place within one net a patch: a rectangle of the net's own metal that clears it. The
# router checks spacing between nets, and within a net it may leave two wires' corners closer
# than that (engine-route-20: 0.2099 um on Metal2 at (3336.96, 421.36), between the step of a
# wire beside a Via1 and the inner corner of the wire leaving the via).
#
# The layout is read from the routed DEF with the level's LEFs: every wire, the router's own
# rectangles and every via; Metal1 and the metal inside cells and macros are not read, so the
# check covers the router's metal on Metal2 and above. A via's metal carries no net, so each
# merged piece of a layer takes the nets of the wires in it: on one layer two nets never touch.
# The candidates for a place are the rectangle that its two edges span, the bounding box of each
# pair of shapes that hold the two edges (one shape a side), and the bounding box of all of
# them; the smallest is taken that clears the place, adds no place of Mn.a, Mn.b or Mn.e within
# 1.5 um, and comes within the space of no other net's metal. The script stops, with no list, on
# a place whose sides belong to different nets or to a piece with no net (the router reports
# none, so this reading would be wrong), on a place that no candidate clears, and on any place
# left when the layer is measured again with its patches. Run as
#   klayout -zz -rd in_def=F.def -rd lef_files="A.lef B.lef" -rd out_file=P.txt \
#     -r flow/scripts/notch_patches.py
# out_file gets one line a patch: net, layer, and the rectangle in database units.
import sys
import pya

# Metal2 to Metal5 also: width 0.20 um (Mn.a), and 0.24 um of space beside a line wider than
# 0.39 um over a parallel run of more than 1.0 um (Mn.e).
WIDE = {name: (200, 195, 240, 1000) for name in ("Metal2", "Metal3", "Metal4", "Metal5")}
SPACE = {"Metal2": 210, "Metal3": 210, "Metal4": 210, "Metal5": 210, "TopMetal1": 1640}
NET = "NET"


def fail(message):
    print("notch patches: " + message)
    sys.exit(1)


options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.net_property_name = NET
config.produce_via_geometry = True
layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cell()
via_prefix = config.via_cellname_prefix
layer_index = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name in SPACE:
        layer_index[info.name] = index
missing = [name for name in SPACE if name not in layer_index]
if missing:
    fail("no drawing layer for " + ", ".join(missing) + " in " + in_def)


def layer_metal(name):
    """The layer's metal: wires and rectangles with their nets, and via metal without."""
    index = layer_index[name]
    shapes = []
    for shape in top.shapes(index).each():
        shapes.append((shape.polygon, shape.property(NET)))
    for inst in top.each_inst():
        if inst.cell.name.startswith(via_prefix):
            for shape in inst.cell.shapes(index).each():
                shapes.append((shape.polygon.transformed(inst.cplx_trans), None))
    return shapes


def distance(pair):
    """Euclidean distance between the two edges of a pair, in database units."""
    def point_to_edge(p, e):
        dx, dy = e.p2.x - e.p1.x, e.p2.y - e.p1.y
        length = dx * dx + dy * dy
        t = 0.0 if length == 0 else max(0.0, min(1.0, ((p.x - e.p1.x) * dx + (p.y - e.p1.y) * dy) / length))
        return ((p.x - e.p1.x - t * dx) ** 2 + (p.y - e.p1.y - t * dy) ** 2) ** 0.5
    a, b = pair.first, pair.second
    return min(point_to_edge(a.p1, b), point_to_edge(a.p2, b),
               point_to_edge(b.p1, a), point_to_edge(b.p2, a))


class Layer:
    def __init__(self, name):
        self.name = name
        self.space = SPACE[name]
        self.shapes = layer_metal(name)
        self.metal = pya.Region([polygon for polygon, _ in self.shapes]).merged()
        # A grid of the shapes, for the look-ups around each place.
        self.grid = {}
        for number, (polygon, _) in enumerate(self.shapes):
            box = polygon.bbox()
            for gx in range(box.left // GRID, box.right // GRID + 1):
                for gy in range(box.bottom // GRID, box.top // GRID + 1):
                    self.grid.setdefault((gx, gy), []).append(number)

    def shapes_at(self, box):
        numbers = set()
        for gx in range(box.left // GRID, box.right // GRID + 1):
            for gy in range(box.bottom // GRID, box.top // GRID + 1):
                numbers.update(self.grid.get((gx, gy), []))
        return [self.shapes[n] for n in sorted(numbers)
                if self.shapes[n][0].bbox().touches(box)]

    def nets_of(self, region):
        """The nets of the wires in the merged pieces that the region touches."""
        pieces = self.metal.interacting(region)
        nets = set()
        for polygon, net in self.shapes_at(pieces.bbox()):
            if net is not None and not pieces.interacting(pya.Region(polygon)).is_empty():
                nets.add(net)
        return pieces, nets

    def places(self, region):
        return region.space_check(self.space, False, pya.Metrics.Euclidian)

    def other_places(self, region, inner):
        """The places under the layer's other width and space rules (Mn.a and Mn.e, as the
        kit's deck measures them) within the inner window: a patch must add none."""
        if self.name not in WIDE:
            return 0
        width, wide_half, wide_space, run = WIDE[self.name]
        found = list(region.width_check(width, False, pya.Metrics.Euclidian).each())
        wide = region.sized(-wide_half).sized(wide_half)
        found += list(region.separation_check(wide, wide_space, False, pya.Metrics.Euclidian,
                                              None, run + 1, None).each())
        return sum(1 for p in found if inner.overlaps(p.bbox()) or inner.touches(p.bbox()))

    def patch_for(self, pair):
        """The smallest candidate rectangle that clears the place, adds no new place within
        reach and comes within the space of no other net's metal; None if none does."""
        sides = []
        touching = []
        for edge in (pair.first, pair.second):
            probe = edge.bbox().enlarged(1, 1)
            sides.append(self.nets_of(pya.Region(probe))[1])
            touching.append([polygon.bbox() for polygon, _ in self.shapes_at(probe)])
        if len(sides[0]) != 1 or sides[0] != sides[1]:
            fail("%s: %.4f um at %s between nets %s and %s: not one net"
                 % (self.name, distance(pair) / 1000.0, pair.bbox(),
                    sorted(map(str, sides[0])), sorted(map(str, sides[1]))))
        net = next(iter(sides[0]))
        candidates = {pair.bbox()}
        for a in touching[0]:
            for b in touching[1]:
                candidates.add(a + b)
        everything = pya.Box()
        for box in touching[0] + touching[1]:
            everything += box
        candidates.add(everything)
        window = pair.bbox().enlarged(REACH, REACH)
        local = self.metal & pya.Region(window)
        inner = window.enlarged(-REACH // 2, -REACH // 2)
        before = self.other_places(local, inner)
        for box in sorted(candidates, key=lambda b: (b.area(), b.left, b.bottom, b.right, b.top)):
            if box.empty() or box.width() == 0 or box.height() == 0:
                continue
            reach = pya.Region(box.enlarged(self.space - 1, self.space - 1))
            if self.nets_of(reach)[1] != {net}:
                continue
            pieces = self.metal.interacting(reach)
            if not self.nets_of(pieces)[1] == {net}:
                continue
            patched = (local + pya.Region(box)).merged()
            if self.other_places(patched, inner) > before:
                continue
            left = self.places(patched)
            if any(inner.overlaps(p.bbox()) or inner.touches(p.bbox()) for p in left.each()):
                continue
            return net, box
        return net, None


GRID = 5000
REACH = 3000
patches = []
for name in SPACE:
    layer = Layer(name)
    found = layer.places(layer.metal)
    print("%s: %d pieces, %d places under %d" % (name, layer.metal.count(), found.count(), layer.space))
    added = []
    for pair in found.each():
        net, box = layer.patch_for(pair)
        if box is None:
            fail("%s: %.4f um at %s on %s: no candidate rectangle clears it"
                 % (name, distance(pair) / 1000.0, pair.bbox(), net))
        added.append(box)
        patches.append((net, name, box))
        print("  %s %.4f um at %s: patch %s" % (net, distance(pair) / 1000.0, pair.bbox().center(), box))
    if added:
        left = layer.places((layer.metal + pya.Region(added)).merged())
        if not left.is_empty():
            fail("%s: %d places left after the patches, first at %s"
                 % (name, left.count(), next(iter(left.each())).bbox()))

with open(out_file, "w") as out:
    for net, name, box in patches:
        out.write("%s %s %d %d %d %d\n" % (net, name, box.left, box.bottom, box.right, box.top))
print("notch patches: %d" % len(patches))
