# TRIAL: the last ECO round's core skew steps on a routed database, without the repairs.
# Reads TRIAL_INPUT (a routed database) and TRIAL_SPEF (its extraction, as the ECO writes it),
# then runs advance_late_clocks, delay_early_clocks and delay_capture_clocks as
# flow/scripts/eco_hold.tcl does, and prints the clock latencies and worst setup slack after each,
# with the top's core registers' slow-corner arrivals by 0.1 ns bins. Nothing is written.
#   make -f flow/backend.mk LEVEL=gse_engine BUILD=build/gse_engine \
#     TRIAL=flow/trials/core_skew_steps.tcl TRIAL_INPUT=... TRIAL_SPEF=... trial
set ::clock_tree_built 1
set input $::env(TRIAL_INPUT)
source flow/scripts/load.tcl
source flow/scripts/via_resistance.tcl
source flow/scripts/clock_report.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set spef $::env(TRIAL_SPEF)
read_corner_spef $spef
report_worst_slack -max
global_route -start_incremental
estimate_parasitics -placement
read_corner_spef $spef
source flow/scripts/useful_skew.tcl

proc core_histogram {} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_fast] {
    set name [get_full_name $pin]
    if {[string match u_clocks.* $name] || ![string match */CLK $name]} continue
    lappend times [expr {[dict get $corners slow] * 1e9}]
  }
  set times [lsort -real $times]
  puts [format "Core registers: %d, %.3f to %.3f ns at the slow corner" [llength $times] [lindex $times 0] [lindex $times end]]
  set bins [dict create]
  foreach time $times { dict incr bins [expr {int(floor($time * 10))}] }
  foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "  %.1f ns  %d" [expr {$bin / 10.0}] [dict get $bins $bin]]
  }
}

core_histogram
advance_late_clocks $::env(ECO2_SETUP_MARGIN) $::env(LATE_CLOCK_DELAY) sg13g2_buf_16 eco4_late
estimate_parasitics -placement
read_corner_spef $spef
report_worst_slack -max
report_clock_latencies "after the late clocks"
delay_early_clocks $::env(ECO2_SETUP_MARGIN) sg13g2_buf_16 $::env(CLOCK_PAD_DELAY) eco4_early
estimate_parasitics -placement
read_corner_spef $spef
report_worst_slack -max
report_clock_latencies "after the early clocks"
core_histogram
delay_capture_clocks $::env(ECO2_SETUP_MARGIN) $::env(ECO4_HOLD_MARGIN) $::env(USEFUL_SKEW_STEPS) sg13g2_buf_4 eco4_skew
estimate_parasitics -placement
read_corner_spef $spef
report_worst_slack -max
report_clock_latencies "after the capture clocks"
core_histogram
