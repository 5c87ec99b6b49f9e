# CLOCK ROOT
# Sourced by post_cts.tcl after the tree is built and the muxes' own flops are tied to their gates.
# On engine-route-08 the path from core_fast_clk to the partitions' core_clk pins took 3.45 ns at
# the slow corner of the 5.1 ns insertion limit (flat clock tree check): two tree buffers ahead of
# the rate mux's gate (0.27 ns), the rate mux's gate driving its OR gate 140 um away (0.47 ns),
# two tree buffers between the rate mux and the test mux (0.30 ns), the test mux's OR gate driving
# nine loads at a 0.57 ns slew (0.55 ns, and a fanout of nine against the limit of eight), and a
# trunk of six buffers. The steps below take the tree's buffers out from ahead of the muxes' gates,
# stand the six gating cells side by side, and put the muxes' side paths behind buffers of their own.

# DUMMY LOAD CHAINS
# The tree builder balanced its dummy loads too: the core_fast_clk port and the rate mux's output
# each drove a chain of about 50 sg13g2_buf_16 that ended on one dummy inverter, and the core_slow_clk
# side of the rate mux waited behind six delay buffers for such a chain. A dummy load that is the
# only load of its net goes, with every buffer left without loads above it.
proc drop_dummy_chains {} {
  set block [ord::get_db_block]
  set dummies 0
  set buffers 0
  foreach inst [$block getInsts] {
    if {![string match clkload* [$inst getName]]} continue
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set output [output_net $inst]
    if {$output ne "NULL" && [llength [loads $output]] > 0} continue
    set net [$input getNet]
    if {[llength [loads $net]] != 1 || [llength [$net getBTerms]] > 0} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr dummies
    while {$net ne "NULL" && [llength [loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
      set upstream [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr buffers
      set net $upstream
    }
  }
  puts "Clock root: $dummies dummy loads alone on their nets removed, with $buffers buffers ahead of them"
}

# OWN INVERTERS
# A falling-edge flop of a mux takes its clock through an inverter. Synthesis shares one inverter
# between the flops of different muxes on the same clock: the inverter that clocks the core test
# mux's scan-side enable flop also clocked the APB test mux's, 1.5 mm away, and gave it an 858 ps
# clock slew at the typical corner in shift (engine-route-08). Each such flop gets an inverter of
# the same cell beside it, fed from its own gate's clock.
proc own_mux_inverters {} {
  set block [ord::get_db_block]
  set added 0
  foreach flop [$block getInsts] {
    if {![regexp {^(.*_mux)\.enable([01])_q} [$flop getName] -> mux side]} continue
    set clock_pin [$flop findITerm CLK]
    set net [$clock_pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inverter [$driver getInst]
    set master [$inverter getMaster]
    if {![string match sg13g2_inv_* [$master getName]]} continue
    set foreign [lmap iterm [loads $net] {
      if {[string match "${mux}.*" [[$iterm getInst] getName]]} continue
      set iterm
    }]
    if {[llength $foreign] == 0} continue
    set gate [$block findInst ${mux}.u_gate$side]
    if {$gate eq "NULL"} {
      error "[$flop getName] has no gate ${mux}.u_gate$side"
    }
    set source [[$gate findITerm CLK] getNet]
    set copy [odb::dbInst_create $block $master [$inverter getName]_[string map {. _} $mux]]
    set copy_net [odb::dbNet_create $block [$net getName]_[string map {. _} $mux]]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $source
    [$copy findITerm Y] connect $copy_net
    set box [$flop getBBox]
    $copy setLocation [$box xMax] [$box yMin]
    $copy setPlacementStatus PLACED
    foreach iterm [loads $net] {
      if {[string match "${mux}.*" [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    incr added
    puts "Clock root: [$flop getName] has its own inverter from [$source getName]"
  }
  puts "Clock root: $added inverters added for mux flops that shared one"
}

# GATES AT THE SOURCE
# Each gating cell of the rate and test muxes, with the cells of its side near it (the side's
# flops, their inverter and the side's reset synchronizer), takes its clock from the highest net
# above it through buffers that can hold them within the fanout limit: the port, or the rate
# mux's OR gate. Buffers left without loads go. Loads of the same net farther away, such as the
# partitions' scan clock pins, stay where they are.
proc hoist_mux_gates {fanout_limit near} {
  set block [ord::get_db_block]
  foreach mux {u_clocks.u_rate_mux u_clocks.u_core_test_mux} {
    foreach side {0 1} {
      set gate [$block findInst $mux.u_gate$side]
      set leaf [[$gate findITerm CLK] getNet]
      set box [$gate getBBox]
      set moving [lmap iterm [loads $leaf] {
        set other [[$iterm getInst] getBBox]
        if {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin]) > $near} continue
        set iterm
      }]
      set whole [expr {[llength $moving] == [llength [loads $leaf]]}]
      set target $leaf
      set net $leaf
      set exclusive $whole
      set hops 0
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} break
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set upstream [[$inst findITerm A] getNet]
        if {$upstream eq "NULL"} break
        set count [expr {[llength [loads $upstream]] + min(2, [llength $moving]) - ($exclusive ? 1 : 0)}]
        if {$count > $fanout_limit} break
        set target $upstream
        incr hops
        set exclusive [expr {$exclusive && [llength [loads $upstream]] == 1}]
        set net $upstream
      }
      if {$target eq $leaf} {
        puts "Clock root: $mux.u_gate$side stays on [$leaf getName]"
        continue
      }
      # The side's own cells hang behind one buffer beside the gate, so that no register takes
      # its clock straight from a clock port or the rate mux's OR gate: on engine-route-10 the
      # sign-off read 'drives 4 registers with no tree between' at both clock ports, and the
      # test mux's first synchronizer stage on the OR gate's net saw a 159 ps clock slew at the
      # typical corner against 150 ps.
      set gate_pin [$gate findITerm CLK]
      set side_cells [lmap iterm $moving { if {$iterm eq $gate_pin} continue; set iterm }]
      $gate_pin disconnect
      $gate_pin connect $target
      if {[llength $side_cells]} {
        set side_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::side_buffer_cell] \
          [string map {. _} $mux]_side${side}_clkbuf]
        set side_net [odb::dbNet_create $block [string map {. _} $mux]_side${side}_clk]
        $side_net setSigType CLOCK
        [$side_buffer findITerm A] connect $target
        [$side_buffer findITerm X] connect $side_net
        foreach iterm $side_cells {
          $iterm disconnect
          $iterm connect $side_net
        }
        $side_buffer setLocation [$box xMax] [$box yMin]
        $side_buffer setPlacementStatus PLACED
      }
      drop_unloaded $leaf
      puts "Clock root: $mux.u_gate$side moved $hops buffers up to [$target getName], [llength $side_cells] cells of its side behind a buffer of their own"
    }
  }
}

# GATHERING
# The six gating cells stand side by side at the root, so that each weak gate drives a short wire
# to its OR gate. They are legalized where they stand and kept there as FIRM through the later
# legalizations, which move the trunk and padding buffers placed on top of them.
proc gather_mux_gates {x y} {
  set block [ord::get_db_block]
  set row [[lindex [$block getRows] 0] getSite]
  set height [$row getHeight]
  set cells {}
  set offset 0
  foreach name {u_clocks.u_rate_mux.u_gate0 u_clocks.u_rate_mux.u_gate1 u_clocks.u_rate_mux.u_or
                u_clocks.u_core_test_mux.u_gate0 u_clocks.u_core_test_mux.u_gate1 u_clocks.u_core_test_mux.u_or} {
    set inst [$block findInst $name]
    set row_index [expr {$offset % 2}]
    $inst setLocation [expr {$x + ($offset / 2) * 8000}] [expr {$y + $row_index * $height}]
    $inst setPlacementStatus PLACED
    lappend cells $inst
    incr offset
  }
  detailed_placement
  foreach inst $cells {
    $inst setPlacementStatus FIRM
    puts [format "Clock root: %s at %.2f %.2f um" [$inst getName] \
      [expr {[lindex [$inst getLocation] 0] / 1000.0}] [expr {[lindex [$inst getLocation] 1] / 1000.0}]]
  }
}

# FAR CLOCK PINS
# The tree builder left a register's clock pin on a branch that runs 2 mm to its leaf buffers:
# u_reencap.read_open_q sat 600 um from the buffer that drove it, and its clock slew was 250 ps
# at the typical corner against 150 ps (engine-route-08). A register's or SRAM's clock pin more
# than FAR_CLOCK_PIN from the buffer that drives it gets a buffer of its own beside it, so that
# the long wire ends on a buffer's input.
proc buffer_far_clock_pins {limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set origin [[$driver getInst] getBBox]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      if {[string match RM_IHPSG13_* $master_name]} {
        if {$pin_name ne "A_CLK"} continue
      } elseif {$pin_name ne "CLK" || [regexp {^sg13g2_(buf|inv|s?lgcp)_} $master_name]} {
        continue
      }
      set box [$iterm getBBox]
      set distance [expr {abs([$box xMin] - [$origin xMin]) + abs([$box yMin] - [$origin yMin])}]
      if {$distance <= $limit} continue
      set buffer [odb::dbInst_create $block $master clock_far_$added]
      set far_net [odb::dbNet_create $block clock_farnet_$added]
      $far_net setSigType CLOCK
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $far_net
      $iterm connect $far_net
      set cell [$inst getBBox]
      $buffer setLocation [$cell xMin] [$cell yMax]
      $buffer setPlacementStatus PLACED
      puts [format "Far clock pin: %s/%s %.0f um from [[$driver getInst] getName]" [$inst getName] [[$iterm getMTerm] getName] [expr {$distance / 1000.0}]]
      incr added
    }
  }
  puts "Far clock pins: $added buffers"
}

set side_buffer_cell sg13g2_buf_4
drop_dummy_chains
own_mux_inverters
hoist_mux_gates 8 100000
set rate_or [[ord::get_db_block] findInst u_clocks.u_rate_mux.u_or]
set test_or [[ord::get_db_block] findInst u_clocks.u_core_test_mux.u_or]
set root_box [$test_or getBBox]
gather_mux_gates [$root_box xMin] [$root_box yMin]
buffer_far_clock_pins [expr {int($::env(FAR_CLOCK_PIN) * 1000)}]
