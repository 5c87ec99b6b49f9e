# A place just outside the edge of a macro (an SRAM or a partition) that holds the pin, for a
# cell beside it (database units; left: the cell's width and more, west of the macro). The pin's
# own shape decides the edge: its centre lies inside the macro, 0.13 um below the top edge of the
# SRAMs, which are mirrored at the top with their pins on that edge, and a test on the centre
# put each such buffer beside the macro's east end, up to 880 um from its pin once legalized
# (engine-route-13's first round).
proc macro_pin_outside {macro pin {left 5000}} {
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin yMin] <= [$macro yMin]} {
    set y [expr {[$macro yMin] - 2000}]
  } elseif {[$pin yMax] >= [$macro yMax]} {
    set y [expr {[$macro yMax] + 500}]
  } elseif {[$pin xMin] <= [$macro xMin]} {
    set x [expr {[$macro xMin] - $left}]
  } else {
    set x [expr {[$macro xMax] + 500}]
  }
  return [list $x $y]
}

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
      lassign [macro_pin_outside [[$iterm getInst] getBBox] $pin 3000] x y
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      incr added
    }
  }
  puts "Tie cells at macro pins: $added added"
  return $added
}

# FAR SRAM INPUTS
# An SRAM input pin's own slew limit is 0.595 ns at the slow corner, and a long wire from a
# distant driver alone can break it: u_buffer.g_bank[1].u_bank.u_macro/A_WEN, 628 um from its
# sg13g2_buf_8, read 0.600 ns (reasm-route-07) and 0.6085 ns after the second round's electrical
# repair (reasm-route-08), and u_store.u_pktbuf.g_bank[2].u_bank.u_macro/A_DIN[11] 0.663 ns at the
# top (engine-route-10). Each SRAM input farther than the limit (um) from its driver, or whose
# slew on the routed extraction exceeds slew_limit (ns), gets a buffer of its own beside the pin,
# so that the long wire ends on a cell input, whose limit is 2.5 ns. The slew test caught what
# the distance missed: on reasm-route-09 the same write enable sat under 400 um from an
# sg13g2_buf_2 and read 0.608 ns at sign-off.
proc buffer_far_macro_inputs {limit master_name slew_limit} {
  set block [ord::get_db_block]
  set limit [expr {int($limit * 1000)}]
  set master [[ord::get_db] findMaster $master_name]
  set added 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} continue
      if {[[$iterm getMTerm] getName] eq "A_CLK"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set driver_inst [$driver getInst]
      if {[regexp {^sg13g2_tie} [[$driver_inst getMaster] getName]]} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set origin [$driver_inst getBBox]
      set sta_pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$sta_pin eq ""} {
        error "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      set slew [get_property $sta_pin slew_max]
      set distance [expr {abs($x - [$origin xMin]) + abs($y - [$origin yMin])}]
      if {$distance <= $limit && $slew <= $slew_limit} continue
      # Each round numbers its buffers on from those of the rounds before: a name that is taken
      # gives no cell (dbInst_create returns NULL), which stopped the top's second round.
      set serial 0
      while {[$block findInst macro_inbuf_$serial] ne "NULL" || [$block findNet macro_innet_$serial] ne "NULL"} {
        incr serial
      }
      set buffer [odb::dbInst_create $block $master macro_inbuf_$serial]
      set near [odb::dbNet_create $block macro_innet_$serial]
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $near
      $iterm connect $near
      lassign [macro_pin_outside $macro $pin] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "Far SRAM input: %s/%s %.0f um from %s, slew %.3f ns" [$inst getName] [[$iterm getMTerm] getName] \
        [expr {$distance / 1000.0}] [$driver_inst getName] $slew]
      incr added
    }
  }
  puts "Far SRAM inputs: $added buffers"
  return $added
}
