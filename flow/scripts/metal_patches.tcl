# METAL PATCHES ON THE ROUTED DATABASE
# A patch is a rectangle of metal added to one net's routing, where the layout rules that sign-off
# reads find a notch that the router's own rules do not hold: the router checks spacing between
# nets, and within a net it may leave two wires' corners closer than the layer's spacing. Each
# entry of a level's list (flow/<level>/metal_patches.tcl, METAL_PATCHES) names a pin of the net,
# the layer, the rectangle in um and the marker that it mends; the rectangle is drawn from the
# edges of the net's own shapes around the notch, so that it adds no edge of its own. A patch whose
# pin is not routed on that layer through the rectangle stops the stage: the list belongs to one
# routed layout and goes stale when the routing changes.
proc apply_metal_patches {patches} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [$block getTech]
  foreach patch $patches {
    lassign $patch pin layer_name x1 y1 x2 y2 marker
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { error "metal patch: no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "metal patch: pin $pin has no net" }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "metal patch: no layer $layer_name" }
    lassign [lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $dbu)}}] lx ly ux uy
    if {$lx >= $ux || $ly >= $uy} { error "metal patch: empty rectangle for $pin" }
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "metal patch: net [$net getName] of $pin is not routed" }
    # The points of the net's wires on the layer that lie in the rectangle: at least two, that is
    # the patch joins the ends of the net's own wires.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set inside {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {[catch {$decoder getLayer} at] || $at eq "NULL" || [$at getName] ne $layer_name} continue
      if {[catch {$decoder getPoint} point] || [llength $point] != 2} continue
      lassign $point px py
      if {$px >= $lx && $px <= $ux && $py >= $ly && $py <= $uy} {
        lappend inside $point
      }
    }
    set inside [lsort -unique $inside]
    if {[llength $inside] < 2} {
      error "metal patch: net [$net getName] of $pin has [llength $inside] wire points on $layer_name in ($x1 $y1) ($x2 $y2); the list does not fit this routing"
    }
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint $lx $ly
    $encoder addRect 0 0 [expr {$ux - $lx}] [expr {$uy - $ly}]
    $encoder end
    puts "Metal patch on [$net getName] ($pin), $layer_name ($x1 $y1) ($x2 $y2): $marker"
  }
  puts "Metal patches: [llength $patches]"
}
