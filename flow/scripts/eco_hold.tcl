# The ECO's last round: hold alone, on the routed database of the round before (ECO4_INPUT), with a
# larger margin at the SRAMs' inputs. Each earlier round repairs hold to a margin of 0.03 ns on
# its own figures, and its routing session then redraws every wire, the clock's too (eco_route.tcl).
# At an SRAM input that moved hold by more than the margin: on engine-route-17 the third round left
# u_store.u_pktbuf.g_bank[2].u_bank.u_macro/A_DIN[62] at or above +0.03 ns, and sign-off read
# -0.0105 ns at the fast corner, with 0.365 ns of library hold time at the SRAM and 7.38 ns of
# setup slack on the same pin at the slow corner. Here every SRAM clock pin takes a hold
# uncertainty of its own, so that the repair leaves SRAM_HOLD_MARGIN (ns) at each SRAM input and
# ECO4_HOLD_MARGIN everywhere else; setup keeps ECO2_SETUP_MARGIN. Routing, with the shift mode's
# hold pass ahead of it, is eco_route.tcl's with ECO_ROUND = 4 (13_eco4.odb).
set ::clock_tree_built 1
set input $::env(BUILD)/$::env(ECO4_INPUT)
set output $::env(BUILD)/13_eco4_placed.odb
source flow/scripts/load.tcl
source flow/scripts/via_resistance.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/clock_pin_slew.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set spef $::env(BUILD)/eco4.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_corner_spef $spef
report_worst_slack -min
report_worst_slack -max

# Each net's pins and their cells' places, to count the nets that the round changes.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
  }]
}
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_pins $net]
}
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed [list [$inst getName] [[$inst getMaster] getName]]
  }
}

global_route -start_incremental
# Register clock pins over CLOCK_PIN_SLEW on the extraction move to a leaf buffer beside them
# (clock_pin_slew.tcl), before the hold repair, which then sees their new clock.
move_slow_clock_pins $::env(CLOCK_PIN_SLEW) $::env(CLOCK_PIN_DISTANCE)
estimate_parasitics -placement
read_corner_spef $spef
# Registers whose clock arrives after the core skew cap take it from an earlier net of their
# branch (useful_skew.tcl, advance_late_clocks), in one pass: on engine-route-29's routed
# extraction a second pass moved the first pass's buffers further up and hung 198 sg13g2_buf_16
# on the bank read clocks' upper nets, and the latest register arrival rose from 4.87 to 9.67 ns
# on estimates.
if {$::env(LATE_CLOCK_DELAY) > 0} {
  source flow/scripts/useful_skew.tcl
  if {[advance_late_clocks $::env(ECO2_SETUP_MARGIN) $::env(LATE_CLOCK_DELAY) sg13g2_buf_16 eco4_late]} {
    estimate_parasitics -placement
    read_corner_spef $spef
    report_worst_slack -max
    report_clock_latencies "after the late clocks"
  }
  # Then the registers that come before the window take padding of their own.
  if {[delay_early_clocks $::env(ECO2_SETUP_MARGIN) sg13g2_buf_16 $::env(CLOCK_PAD_DELAY) eco4_early]} {
    estimate_parasitics -placement
    read_corner_spef $spef
    report_worst_slack -max
    report_clock_latencies "after the early clocks"
  }
}
# Registers that capture failing setup paths take a later clock (useful_skew.tcl), ahead of the
# hold repair, which then restores the hold margin at their data pins.
if {$::env(USEFUL_SKEW_STEPS) > 0} {
  source flow/scripts/useful_skew.tcl
  if {[delay_capture_clocks $::env(ECO2_SETUP_MARGIN) $::env(ECO4_HOLD_MARGIN) $::env(USEFUL_SKEW_STEPS) \
         sg13g2_buf_4 eco4_skew]} {
    estimate_parasitics -placement
    read_corner_spef $spef
    report_worst_slack -max
  }
}
if {$::env(LAUNCH_SKEW_DELAY) > 0} {
  source flow/scripts/useful_skew.tcl
  for {set pass 1} {$pass <= 3} {incr pass} {
    if {![advance_launch_clocks $::env(ECO2_SETUP_MARGIN) $::env(LAUNCH_SKEW_DELAY) sg13g2_buf_16 eco4_launch]} break
    estimate_parasitics -placement
    read_corner_spef $spef
    report_worst_slack -max
    report_checks -path_delay max -digits 3 -group_path_count 12 -endpoint_path_count 1 -format end \
      -path_group core_fast
  }
}

# SRAM CLOCK PINS
# A clock uncertainty on a pin takes the place of its clock's for the paths that it captures. The
# constraints give every clock 0.05 ns of hold uncertainty (constraints/<level>/<mode>.sdc); the
# SRAM clock pins get that plus the difference between the two margins. The slack at one SRAM
# input before and after must move by that difference, or the round stops.
set sdc_hold_uncertainty 0.05
set extra [expr {$::env(SRAM_HOLD_MARGIN) - $::env(ECO4_HOLD_MARGIN)}]
set sram_clocks {}
set sram_inputs {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  lappend sram_clocks [get_pins [$inst getName]/A_CLK]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *_CLK $pin_name]} {
      lappend sram_inputs [get_pins [$inst getName]/$pin_name]
    }
  }
}
if {![llength $sram_clocks]} {
  error "eco_hold: no SRAM in the design"
}
# The SRAM input with the least hold slack, and that slack.
proc worst_hold {pins} {
  set worst INF
  set found ""
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
      set found $pin
    }
  }
  if {$found eq ""} {
    error "eco_hold: no SRAM input is timed for hold"
  }
  return [list $found $worst]
}
set probe [lindex [worst_hold $sram_inputs] 0]
set probe_before [get_property $probe slack_min]
set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $extra}] $sram_clocks
set probe_after [get_property $probe slack_min]
if {$probe_before eq "INF" || abs(($probe_before - $probe_after) - $extra) > 1e-4} {
  error "eco_hold: the SRAM clock pins' hold uncertainty moved [get_full_name $probe] from $probe_before to $probe_after ns, not by $extra ns"
}
puts [format "SRAM inputs: worst hold %.4f ns against the margin of %.3f ns" \
  [expr {[lindex [worst_hold $sram_inputs] 1] + $extra}] $::env(SRAM_HOLD_MARGIN)]

repair_timing -hold -setup_margin $::env(ECO2_SETUP_MARGIN) -hold_margin $::env(ECO4_HOLD_MARGIN)
puts [format "SRAM inputs after the repair: worst hold %.4f ns" \
  [expr {[lindex [worst_hold $sram_inputs] 1] + $extra}]]
set_clock_uncertainty -hold $sdc_hold_uncertainty $sram_clocks
report_worst_slack -min
report_worst_slack -max
report_slow_clock_pins $::env(CLOCK_PIN_SLEW)

# Cells placed before the round stay where they are, except those that the repair resized.
foreach entry $placed {
  lassign $entry name master
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {1000 1000}
foreach entry $placed {
  set inst [$block findInst [lindex $entry 0]]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {!([dict exists $before [$net getName]] && [dict get $before [$net getName]] eq [net_pins $net])} {
    incr changed
  }
}
puts "ECO round 4: $changed nets changed"
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/eco4_congestion_func.rpt
write_db $output
