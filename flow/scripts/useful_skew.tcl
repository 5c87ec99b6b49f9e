# The latest core_fast arrival that the core skew target leaves to the top's registers, at each
# corner: the partitions' earliest register (their core_clk pins' arrival plus the shortest clock
# tree path of their timing view) plus USEFUL_SKEW_SPAN (ns at the slow corner), scaled by the
# corner's arrival. Empty without partitions or without USEFUL_SKEW_SPAN. latest holds each
# corner's latest register arrival, for the report.
proc partition_skew_caps {latest} {
  set caps [dict create]
  set span [expr {[info exists ::env(USEFUL_SKEW_SPAN)] ? $::env(USEFUL_SKEW_SPAN) : ""}]
  set partition_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "gse_reasm"} {
      lappend partition_pins [get_pins [$inst getName]/core_clk]
    }
  }
  if {$span eq "" || [llength $partition_pins] == 0} {
    return $caps
  }
  set earliest_partition [dict create]
  foreach corner [dict keys $latest] {
    set view $::env(PARTITION_TIMING)/gse_reasm_$corner.lib
    set channel [open $view]
    set text [read $channel]
    close $channel
    if {![regexp {pin\("core_clk"\)(.*?)pin\(} $text -> core_clk_text]
        || ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $core_clk_text -> internal_min]} {
      error "no shortest clock tree path for core_clk in $view"
    }
    set first ""
    foreach pin $partition_pins {
      set time [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_fast $corner]
      if {$first eq "" || $time < $first} { set first $time }
    }
    dict set earliest_partition $corner [expr {$first + $internal_min * 1e-9}]
  }
  dict for {corner first} $earliest_partition {
    set cap [expr {$first + $span * 1e-9 * $first / [dict get $earliest_partition slow]}]
    puts [format "Core skew: core_fast at %s, partitions' earliest register %.3f ns, latest register %.3f ns, top registers held to %.3f ns" \
      $corner [expr {$first * 1e9}] [expr {[dict get $latest $corner] * 1e9}] [expr {$cap * 1e9}]]
    dict set caps $corner $cap
  }
  return $caps
}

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
#     nor, with USEFUL_SKEW_SPAN, of the partitions' earliest register plus that span,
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
  # At a level with partitions, the core skew target counts the partitions' registers too: on
  # engine-route-25 this step took _83474_ to 4.916 ns at the slow corner, the latest register
  # arrival, while the partitions' earliest register saw core_fast at 4.167 ns, and the flat core
  # skew read 1.017 ns against 0.6 ns. With USEFUL_SKEW_SPAN set, a delayed core_fast clock also
  # stays within that span of the partitions' earliest register (partition_skew_caps).
  if {[dict exists $latest core_fast]} {
    dict for {corner cap} [partition_skew_caps [dict get $latest core_fast]] {
      if {$cap < [dict get $latest core_fast $corner]} {
        dict set latest core_fast $corner $cap
      }
    }
  }
  # Each register clock pin's arrival by name, for the registers behind clock gates.
  set arrivals [dict create]
  dict for {clk pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict set arrivals $clk [get_full_name $pin] $corners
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
    # A clock gate's clock pin delays every register behind it: the bound then holds for the
    # latest of those, whose arrival follows the gate's by the same amount.
    set behind [dict create]
    if {[regexp {lgcp} [get_property $inst ref_name]]} {
      set behind [gated_offsets $inst $clock_pin $clock $arrivals]
      if {[dict size $behind] == 0} {
        puts "Useful skew: $name skipped, no register behind its clock gate"
        continue
      }
    }
    set steps 0
    while {$steps < $max_steps} {
      set slack [get_property $data_pin slack_max]
      if {$slack >= $slack_limit} break
      set capture [dict get [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise] $clock]
      set room 1
      dict for {corner time} $capture {
        if {[dict exists $behind $corner]} {
          set time [expr {$time + [dict get $behind $corner]}]
        }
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

# The latest arrival of clock at the registers behind a clock gate, through buffers, inverters
# and further gates, less the arrival at the gate's clock pin, at each corner; empty if none.
proc gated_offsets {inst clock_pin clock arrivals} {
  set gate [sta::sta_to_db_inst $inst]
  set nets {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  set latest [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set pin_name [string map {\\ ""} "[$load getName]/[[$iterm getMTerm] getName]"]
        if {[dict exists $arrivals $clock $pin_name]} {
          dict for {corner time} [dict get $arrivals $clock $pin_name] {
            if {![dict exists $latest $corner] || $time > [dict get $latest $corner]} {
              dict set latest $corner $time
            }
          }
        } elseif {[regexp {^sg13g2_(buf|inv|s?lgcp)_} [[$load getMaster] getName]]} {
          foreach out [$load getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        }
      }
    }
    set nets $next
  }
  set gate_time [dict get [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise] $clock]
  set offsets [dict create]
  dict for {corner time} $latest {
    dict set offsets $corner [expr {$time - [dict get $gate_time $corner]}]
  }
  return $offsets
}

# EARLIER LAUNCH CLOCKS ON FAILING SETUP PATHS
# On the top of engine-route-25 the capture step above left _83466_ (u_reencap.cut_header[7]) at
# -0.250 ns, its clock already within a buffer of the latest register arrival, while the register
# that launches the path, u_reencap.cut_state_q[1], took its clock through five padding buffers of
# the tree stage's balance (clock_pad_874 to 878) and two tree buffers behind them, and saw the
# clock at 4.836 ns at the slow corner with the late derate.
# Here each register that launches a path with less setup slack than slack_limit (ns) takes its
# clock from a new buffer of the given master beside an earlier net of its own tree branch, up
# the chain of buffers that feeds its clock pin and never past a clock gate, so that the
# launch comes earlier by at least the path's shortfall. The tap is the latest net that gives
# that, and never one that
#   - brings its clock within about a buffer's delay of the earliest register arrival of its clock
#     at any corner, so that the registers' span of arrivals (the core skew limit) does not grow,
#   - leaves the paths that the register captures with less than slack_limit of setup slack.
# The new arrival is estimated from the tap's own arrival and buffer_delay (ns, at the slow
# corner), and read again once the buffers stand. The hold repair that follows restores the hold
# margin of the paths that the register launches; the shift session's own hold repair does not
# time the functional paths (engine-route-26). Once the buffers stand and their wires are
# estimated, a path may still fail from another launching register, or from the same one by less
# than estimated: a later pass takes those, and moves a buffer that it placed before further up
# its branch. Returns the number of clock pins moved.
proc advance_launch_clocks {slack_limit buffer_delay master prefix {wanted ""} {label "Launch skew"}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set earliest [dict create]
  dict for {clk pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        if {![dict exists $earliest $clk $corner] || $time < [dict get $earliest $clk $corner]} {
          dict set earliest $clk $corner $time
        }
      }
    }
  }
  # Each launching register with the largest shortfall among the paths that it launches, unless
  # the caller gives the registers and their shortfalls (advance_late_clocks).
  if {$wanted eq ""} {
  set wanted [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max $slack_limit] {
    set start [get_property $path_end startpoint]
    if {[catch {get_cells -of_objects $start} inst] || $inst eq ""} continue
    if {[string match RM_IHPSG13_* [get_property $inst ref_name]] || [get_property $inst ref_name] eq "gse_reasm"} continue
    set name [get_full_name $inst]
    set clock [get_full_name [get_property $path_end startpoint_clock]]
    set need [expr {($slack_limit - [get_property $path_end slack]) * 1e-9}]
    if {![dict exists $wanted $name] || $need > [lindex [dict get $wanted $name] 1]} {
      dict set wanted $name [list $clock $need]
    }
  }
  }
  set tap_loads [dict create]
  set added 0
  set index 0
  dict for {name entry} $wanted {
    lassign $entry clock need
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq ""} continue
    if {![dict exists $earliest $clock]} {
      puts "$label: $name skipped, no register arrival of $clock"
      continue
    }
    set now [dict get [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise] $clock]
    set captured [get_property [get_pins -quiet $name/D] slack_max]
    set iterm [sta::sta_to_db_pin $clock_pin]
    # The chain of buffers above the clock pin, nearest first, up to the first cell that is not a
    # buffer (a clock gate, a mux or the root's gate).
    set chosen ""
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set driver_inst [$driver getInst]
      if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} break
      set net [[$driver_inst findITerm A] getNet]
      if {$net eq "NULL"} break
      set tap_driver [$net getFirstOutput]
      if {$tap_driver eq "NULL"} break
      set tap_pin [get_pins -quiet [string map {\\ ""} "[[$tap_driver getInst] getName]/[[$tap_driver getMTerm] getName]"]]
      if {$tap_pin eq ""} break
      set tap [dict get [::clock_arrival::at_vertex [lindex [$tap_pin vertices] 0] rise] $clock]
      set gain [expr {[dict get $now slow] - [dict get $tap slow] - $buffer_delay * 1e-9}]
      set room 1
      dict for {corner time} $tap {
        set scale [expr {$time / [dict get $tap slow]}]
        if {$time + $buffer_delay * 1e-9 * $scale - [dict get $earliest $clock $corner] < 0.12e-9 * $scale} {
          set room 0
        }
      }
      if {!$room} break
      if {$captured ne "INF" && ($captured - $gain * 1e9) < $slack_limit} break
      # A tap feeds at most eight new buffers, so that the branch above it keeps its load.
      if {[dict exists $tap_loads [$net getName]] && [dict get $tap_loads [$net getName]] >= 8} break
      set chosen [list $net $tap_driver $gain]
      if {$gain >= $need} break
    }
    if {$chosen eq ""} {
      puts "$label: $name keeps its clock: no earlier net of its branch within the limits"
      continue
    }
    lassign $chosen tap_net tap_driver gain
    if {$gain <= 0} continue
    dict incr tap_loads [$tap_net getName]
    lassign [[$tap_driver getInst] getLocation] x y
    # A register that took a buffer in an earlier pass moves that buffer's input up the branch.
    set own [[[$iterm getNet] getFirstOutput] getInst]
    if {[string match ${prefix}_* [$own getName]] && [llength [[$iterm getNet] getITerms]] == 2} {
      set buffer $own
      [$buffer findITerm A] disconnect
    } else {
      while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
      set out [odb::dbNet_create $block ${prefix}_net_$index]
      $out setSigType CLOCK
      [$buffer findITerm X] connect $out
      $iterm disconnect
      $iterm connect $out
      incr index
    }
    [$buffer findITerm A] connect $tap_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s: %s takes its clock from %s through %s, %.3f ns earlier by estimate (wanted %.3f ns)" \
      $label $name [$tap_net getName] [$buffer getName] [expr {$gain * 1e9}] [expr {$need * 1e9}]]
    incr added
  }
  puts "$label: $added clock pins moved to an earlier net"
  return $added
}

# LATE REGISTERS AND THE CORE SKEW TARGET
# On engine-route-29's routed extraction, u_store.u_pktbuf.g_bank[3].u_bank.read_data[20] and [28]
# saw core_fast at 5.544 ns at the slow corner, past the 5.1 ns insertion target and 1.35 ns
# after the partitions' earliest register: placed far from their leaf, they hang behind the tree's
# wire buffers and a far-pin buffer. Here each core_fast register whose arrival at the slow corner
# lies after the core skew cap (partition_skew_caps) takes its clock from an earlier net of its
# own branch through one new buffer, as advance_launch_clocks gives launching registers, with the
# same limits: never within about a buffer of the earliest register arrival, and never leaving
# the paths that it captures with less than slack_limit of setup slack. SRAM clock pins keep
# theirs. Returns the number of clock pins moved.
proc advance_late_clocks {slack_limit buffer_delay master prefix} {
  set latencies [::clock_arrival::latencies]
  if {![dict exists $latencies core_fast]} {
    return 0
  }
  set latest [dict create]
  dict for {pin corners} [dict get $latencies core_fast] {
    dict for {corner time} $corners {
      if {![dict exists $latest $corner] || $time > [dict get $latest $corner]} {
        dict set latest $corner $time
      }
    }
  }
  set caps [partition_skew_caps $latest]
  if {[dict size $caps] == 0} {
    return 0
  }
  set cap [dict get $caps slow]
  set wanted [dict create]
  dict for {pin corners} [dict get $latencies core_fast] {
    set time [dict get $corners slow]
    if {$time <= $cap} continue
    set inst [get_cells -of_objects $pin]
    if {![string match */CLK [get_full_name $pin]] || [string match RM_IHPSG13_* [get_property $inst ref_name]]} continue
    if {[regexp {lgcp} [get_property $inst ref_name]]} continue
    dict set wanted [get_full_name $inst] [list core_fast [expr {$time - $cap}]]
  }
  puts [format "Late clocks: %d core_fast registers after %.3f ns at the slow corner" [dict size $wanted] [expr {$cap * 1e9}]]
  if {[dict size $wanted] == 0} {
    return 0
  }
  return [advance_launch_clocks $slack_limit $buffer_delay $master $prefix $wanted "Late clocks"]
}

# EARLY REGISTERS AND THE CORE SKEW TARGET
# The first round's balance pads whole branches of the tree, as far as their latest register
# allows: on engine-route-29's routed extraction it left 636 of the top's registers before its
# window (4.250 ns at the slow corner), down to 3.74 ns, in branches whose late registers it could
# not move. Once advance_late_clocks has taken those late registers earlier, each clock net that
# drives core_fast registers arriving before the partitions' latest register (their core_clk
# pins' latest arrival plus the longest clock tree path of their timing view) less
# USEFUL_SKEW_SPAN gets a chain of the given master ahead of those registers, placed at their
# centre: enough buffers of delay ns (slow corner) to bring the earliest to that floor, never so
# many that the latest passes the cap of partition_skew_caps, and never more than leave the paths
# that they launch slack_limit of setup slack. The hold repair that follows restores the hold
# margin at their data pins. Returns the number of buffers added.
proc delay_early_clocks {slack_limit master delay prefix} {
  set block [ord::get_db_block]
  set span [expr {[info exists ::env(USEFUL_SKEW_SPAN)] ? $::env(USEFUL_SKEW_SPAN) : ""}]
  set latencies [::clock_arrival::latencies]
  if {$span eq "" || ![dict exists $latencies core_fast]} {
    return 0
  }
  set latest [dict create]
  dict for {pin corners} [dict get $latencies core_fast] {
    dict for {corner time} $corners {
      if {![dict exists $latest $corner] || $time > [dict get $latest $corner]} {
        dict set latest $corner $time
      }
    }
  }
  set caps [partition_skew_caps $latest]
  if {[dict size $caps] == 0} {
    return 0
  }
  set cap [dict get $caps slow]
  set view $::env(PARTITION_TIMING)/gse_reasm_slow.lib
  set channel [open $view]
  set text [read $channel]
  close $channel
  if {![regexp {pin\("core_clk"\)(.*?)pin\(} $text -> core_clk_text]
      || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $core_clk_text -> internal_max]} {
    error "no longest clock tree path for core_clk in $view"
  }
  set last ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "gse_reasm"} continue
    set pin [get_pins [$inst getName]/core_clk]
    set time [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_fast slow]
    if {$last eq "" || $time > $last} { set last $time }
  }
  set floor [expr {$last + $internal_max * 1e-9 - $span * 1e-9}]
  puts [format "Early clocks: partitions' latest register %.3f ns, top registers wanted from %.3f ns at the slow corner" \
    [expr {($last + $internal_max * 1e-9) * 1e9}] [expr {$floor * 1e9}]]
  # The early registers, by the net that clocks them.
  set groups [dict create]
  dict for {pin corners} [dict get $latencies core_fast] {
    set time [dict get $corners slow]
    if {$time >= $floor} continue
    set name [get_full_name $pin]
    if {![string match */CLK $name] || [string match u_clocks.* $name]} continue
    set inst [get_cells -of_objects $pin]
    if {[string match RM_IHPSG13_* [get_property $inst ref_name]] || [regexp {lgcp} [get_property $inst ref_name]]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict lappend groups [$net getName] [list $iterm $time [get_property $pin slack_max]]
  }
  set added 0
  set moved 0
  set index 0
  dict for {net_name members} $groups {
    set early_low 1
    set early_high -1
    set out_slack ""
    set x 0
    set y 0
    foreach member $members {
      lassign $member iterm time slack
      set early_low [expr {min($early_low, $time)}]
      set early_high [expr {max($early_high, $time)}]
      if {$slack ne "INF" && ($out_slack eq "" || $slack < $out_slack)} { set out_slack $slack }
      lassign [[$iterm getInst] getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    set wanted [expr {int(ceil(($floor - $early_low) / ($delay * 1e-9) - 1e-6))}]
    set room [expr {int(floor(($cap - $early_high) / ($delay * 1e-9)))}]
    set count [expr {min($wanted, $room)}]
    if {$out_slack ne ""} {
      set count [expr {min($count, int(floor(($out_slack - $slack_limit) / $delay)))}]
    }
    if {$count <= 0} continue
    set x [expr {int($x / [llength $members])}]
    set y [expr {int($y / [llength $members])}]
    set from [$block findNet $net_name]
    for {set step 0} {$step < $count} {incr step} {
      while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
      set to [odb::dbNet_create $block ${prefix}_net_$index]
      $to setSigType CLOCK
      [$buffer findITerm A] connect $from
      [$buffer findITerm X] connect $to
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set from $to
      incr index
      incr added
    }
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $from
      incr moved
    }
  }
  puts "Early clocks: $moved registers behind $added buffers"
  return $added
}
