# LATER CAPTURE CLOCKS ON FAILING SETUP PATHS
# After the third round of the repaired RTL's top, the failing setup paths ran across the die
# inside the re-encapsulator (u_reencap.cut_state_q[0] to _83466_, -0.424 ns on the routed
# extraction before the round, with 4.5 ns of clock insertion and its 5% OCV derate on each
# side), and every cell on them was already sized up or buffered. Here each register that
# captures a path with less setup slack than slack_limit (ns) gets a chain of buffers of the
# given master ahead of its clock pin, one at a time, until its slack reaches the limit, and
# never so many that
#   - its clock arrives within about a buffer's delay of the latest register arrival of its clock
#     at any corner, so that the registers' span of arrivals (the core skew limit) does not grow,
#   - the paths that it launches keep less than slack_limit of setup slack, or
#   - its data input keeps less than hold_limit (ns) of hold slack; the hold repair that follows
#     restores the hold margin.
# Returns the number of buffers added.
proc delay_capture_clocks {slack_limit hold_limit max_steps master prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set index 0
  set done [dict create]
  # The latest clock arrival at a register, for each clock and corner: a delayed clock pin stays
  # before it, so that the registers' span of arrivals does not grow.
  set latest [dict create]
  dict for {clk pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        if {![dict exists $latest $clk $corner] || $time > [dict get $latest $clk $corner]} {
          dict set latest $clk $corner $time
        }
      }
    }
  }
  # The path ends are read first: an edit of the netlist leaves them stale.
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max $slack_limit] {
    lappend ends [list [get_full_name [get_property $path_end endpoint]] \
      [get_full_name [get_property $path_end endpoint_clock]]]
  }
  foreach end $ends {
    lassign $end data_name clock
    set data_pin [get_pins -quiet $data_name]
    if {$data_pin eq ""} continue
    set inst [get_cells -of_objects $data_pin]
    set name [get_full_name $inst]
    if {[dict exists $done $name]} continue
    dict set done $name 1
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq "" || [string match RM_IHPSG13_* [get_property $inst ref_name]]} continue
    if {![dict exists $latest $clock]} {
      puts "Useful skew: $name skipped, no register arrival of $clock"
      continue
    }
    set launch [dict get $latest $clock]
    set steps 0
    while {$steps < $max_steps} {
      set slack [get_property $data_pin slack_max]
      if {$slack >= $slack_limit} break
      set capture [dict get [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise] $clock]
      set room 1
      dict for {corner time} $capture {
        # About one buffer's delay must remain before the latest arrival at every corner.
        if {[dict get $launch $corner] - $time < 0.12e-9 * ([dict get $capture $corner] / [dict get $capture slow])} {
          set room 0
        }
      }
      set out_slack [get_property $clock_pin slack_max]
      set hold [get_property $data_pin slack_min]
      set reason ""
      if {!$room} {
        set reason "its clock would pass the latest register arrival"
      } elseif {$out_slack ne "INF" && $out_slack < $slack_limit + 0.15} {
        set reason [format "its own paths have %.3f ns" $out_slack]
      } elseif {$hold ne "INF" && $hold < $hold_limit + 0.15} {
        set reason [format "its data pin has %.3f ns of hold" $hold]
      }
      if {$reason ne ""} {
        puts [format "Useful skew: %s stops at %d buffers (setup %.3f ns): %s" $name $steps $slack $reason]
        break
      }
      set iterm [sta::sta_to_db_pin $clock_pin]
      lassign [[$iterm getInst] getLocation] x y
      while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
      insert_buffer -buffer_cell $master -load_pins [list $clock_pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
      incr index
      incr steps
      incr added
    }
    if {$steps} {
      puts [format "Useful skew: %s takes %d buffers; setup %.3f ns, hold %.3f ns at its data pin" \
        $name $steps [get_property $data_pin slack_max] [get_property $data_pin slack_min]]
    }
  }
  puts "Useful skew: $added buffers ahead of capture clock pins"
  return $added
}
