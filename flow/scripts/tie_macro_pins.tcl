# TIE CELLS AT MACRO PINS
# Synthesis shares one tie cell among many constant inputs, and placement leaves it among the
# logic. On the routed partition an sg13g2_tiehi 425 um away drove an SRAM's byte mask input
# u_context.u_table1.u_macro/A_BM[3] at a 0.622 ns slew against the SRAM's 0.595 ns limit at the
# slow corner (reasm-route-07). Each constant input of an SRAM or partition that lies farther than
# the limit (um) from its tie cell gets a tie cell of the same kind of its own beside the pin.
proc tie_macro_pins {limit} {
  set block [ord::get_db_block]
  set limit [expr {int($limit * 1000)}]
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_tie(hi|lo)$} [$master getName] -> kind]} continue
    set output [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set origin [$inst getBBox]
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output || ![[[$iterm getInst] getMaster] isBlock]} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {abs($x - [$origin xMin]) + abs($y - [$origin yMin]) <= $limit} continue
      set tie [odb::dbInst_create $block $master tie_macro_$added]
      set net [odb::dbNet_create $block tie_macro_net_$added]
      $iterm disconnect
      $iterm connect $net
      [$tie findITerm [[$output getMTerm] getName]] connect $net
      # The cell stands just outside the macro, under the pin; the legalization finds its row.
      set macro [[$iterm getInst] getBBox]
      if {$y <= [$macro yMin]} {
        set y [expr {[$macro yMin] - 2000}]
      } elseif {$y >= [$macro yMax]} {
        set y [expr {[$macro yMax] + 500}]
      } elseif {$x <= [$macro xMin]} {
        set x [expr {[$macro xMin] - 3000}]
      } else {
        set x [expr {[$macro xMax] + 500}]
      }
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      incr added
    }
  }
  puts "Tie cells at macro pins: $added added"
  return $added
}
