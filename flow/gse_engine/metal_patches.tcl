# Metal patches of the top's routed layout (flow/scripts/metal_patches.tcl): pin of the net, layer,
# rectangle (um), and the sign-off marker that the patch mends.
set METAL_PATCHES {
  {_51238_/B Metal2 3336.38 421.14 3337.06 421.585
    "M2.b 0.2099 um at (3336.96, 421.36), engine-route-20: the corner of the wire that ends at y 421.34 beside the Via1 on the pin, and the inner corner of the wire that leaves the via at y 421.385; the patch fills the L between them"}
}
