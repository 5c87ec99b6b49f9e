# ABSTRACT OBSTRUCTIONS
# write_abstract_lef blocks each used layer over the bounding box of the block's shapes, and that
# box differs between the placed and the routed partition (10.08 to 1,202.88 um against 6.575 to
# 1,206.385 um across). The top's database keeps the master that the top was placed with beside
# the routed one, and the macro comparison of engine-route-04 found the two apart on every
# blocked layer. Both abstracts therefore block each of their layers over the whole outline,
# which also keeps the top's wires out of the strips along the partition's edges.
proc outline_obstructions {lef} {
  set in [open $lef]
  set lines [split [read -nonewline $in] \n]
  close $in
  set size [lsearch -regexp $lines {^\s*SIZE\s+\S+\s+BY\s+\S+\s*;}]
  set first [lsearch -regexp $lines {^\s*OBS\s*$}]
  if {$size < 0 || $first < 0} {
    error "$lef has no SIZE or no OBS"
  }
  regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} [lindex $lines $size] -> width height
  set last [lsearch -start $first -regexp $lines {^\s*END\s*$}]
  set layers {}
  foreach line [lrange $lines $first $last] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      lappend layers $layer
    } elseif {![regexp {^\s*(OBS|END|RECT\s.*;)\s*$} $line]} {
      error "$lef: unexpected line in OBS: $line"
    }
  }
  if {![llength $layers]} {
    error "$lef: OBS blocks no layer"
  }
  set section [list "  OBS"]
  foreach layer $layers {
    lappend section "    LAYER $layer ;" "     RECT  0 0 $width $height ;"
  }
  lappend section "  END"
  set lines [lreplace $lines $first $last {*}$section]
  set out [open $lef w]
  puts $out [join $lines \n]
  close $out
  puts "$lef: [llength $layers] layers blocked over 0 0 $width $height"
}
