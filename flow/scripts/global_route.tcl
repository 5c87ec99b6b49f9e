set ::clock_tree_built 1
set input $::env(BUILD)/7_cts.odb
source flow/scripts/load.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/scripts/via_resistance.tcl
source flow/scripts/clock_report.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ROUTING LAYERS
# Signals stay on Metal2 to Metal5, below the TopMetal1 grid. Metal2 and Metal3 are left mostly
# free here so that the detailed router has room for pin access.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# LEVEL'S OWN STEPS
if {[file exists flow/$::env(LEVEL)/pre_global_route.tcl]} {
  source flow/$::env(LEVEL)/pre_global_route.tcl
}

# GLOBAL ROUTE
set congestion $::env(BUILD)/reports/congestion.rpt
pin_access
global_route -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON ROUTED PARASITICS
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns 100 {*}$::env(SETUP_REPAIR_ARGS)
repair_timing -hold -setup_margin $::env(REPAIR_SETUP_MARGIN) -hold_margin $::env(CTS_HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
check_placement -verbose
check_antennas -report_file $::env(BUILD)/reports/global_route_antennas.txt

# SUMMARY
estimate_parasitics -global_routing
report_clock_latencies "at global route"
set summary [open $::env(BUILD)/reports/global_route.txt w]
puts $summary "func_w at global route, parasitics from the global routes, clocks propagated"
set worst_setup 1e9
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  set worst_setup [expr {min($worst_setup, $setup)}]
  puts $summary [format "%-5s setup WNS %8.3f ns  TNS %9.3f ns  hold WNS %8.3f ns" $corner $setup $tns $hold]
}
close $summary
puts [exec cat $::env(BUILD)/reports/global_route.txt]
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
  > $::env(BUILD)/reports/global_route_worst.txt

# Detailed routing takes most of the run, so a layout that misses setup by more than the
# limit stops here.
if {$worst_setup < -$::env(GRT_SETUP_LIMIT)} {
  write_db $::env(BUILD)/8_global_route-failed.odb
  error "setup WNS $worst_setup ns at global route is past the limit of -$::env(GRT_SETUP_LIMIT) ns"
}
write_db $::env(BUILD)/8_global_route.odb
