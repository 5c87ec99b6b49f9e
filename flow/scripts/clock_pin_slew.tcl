# REGISTERS ON A BRANCH NET OF THE CLOCK TREE
# The tree stage may hang a register on a net between two levels of a tree's buffers, whose wire
# runs on to the far buffers of the next level. On the top of engine-route-20 the register
# u_reencap.evt_reencap[1] sat 140 um from the branch buffer clkbuf_4_0__f_u_reencap.gated_clk on
# a net of 0.39 pF that runs 900 um on to two leaf buffers; its clock pin's slew was 0.202 ns at
# the slow corner and 157 ps at the typical one, over the specification's 150 ps for a register's
# clock pin at the typical corner (the worst of every other register's clock pins: 0.161 ns slow).
# Here every register clock pin whose slew exceeds limit (ns, at the slow corner) and whose net
# also drives buffers of the tree moves to the output net of the nearest of those buffers, if it
# lies within max_distance (um): a leaf of the same clock, one buffer later, as the registers
# beside it. The routing session that follows draws the changed nets. Returns the pins moved. A
# pin over the limit with no such buffer stays and is listed, as it is after the round by
# report_slow_clock_pins: the limit here is the flow's, at the slow corner, and sign-off's clocks
# check judges the specification's at the typical one. On the repaired RTL's top the clock mux
# flop u_clocks.u_apb_test_mux.enable1_q read 0.174 ns with no buffer on its net within 100 um.
proc move_slow_clock_pins {limit max_distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF" || $slew <= $limit} continue
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} { error "clock pin slew: no pin $name in the database" }
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] rx ry
    set best ""
    set best_distance 0
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal] && [$sink getIoType] ne "INPUT"} continue
      set inst [$sink getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lassign [$inst getLocation] bx by
      set distance [expr {double(abs($bx - $rx) + abs($by - $ry)) / $dbu}]
      if {$best eq "" || $distance < $best_distance} {
        set best $output
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > $max_distance} {
      puts [format "Clock pin %s (%.3f ns) stays: no buffer of its net within %g um" \
        $name $slew $max_distance]
      continue
    }
    set target [$best getNet]
    puts [format "Clock pin %s (%.3f ns) on net %s moves to %s of %s, %.1f um away" \
      $name $slew [$net getName] [$target getName] [[$best getInst] getName] $best_distance]
    $iterm disconnect
    $iterm connect $target
    lappend moved $name
  }
  puts "Register clock pins over [format %.3f $limit] ns: [llength $moved] moved"
  return $moved
}

# Each register clock pin's slew after the move, worst first (a line per pin over limit).
proc report_slow_clock_pins {limit} {
  set over 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF" || $slew <= $limit} continue
    puts [format "Clock pin %s: %.3f ns over %.3f" [get_full_name $pin] $slew $limit]
    incr over
  }
  puts "Register clock pins over [format %.3f $limit] ns: $over"
  return $over
}
