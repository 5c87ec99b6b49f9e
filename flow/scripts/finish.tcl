set ::clock_tree_built 1
set input $::env(BUILD)/9_route.odb
if {[info exists ::env(FINISH_INPUT)]} {
  set input $::env(BUILD)/$::env(FINISH_INPUT)
}
source flow/scripts/load.tcl
source flow/scripts/clock_report.tcl

# NOTCH PATCHES: the places within a net that the router leaves under a layer's space or notch
# rule, found on this routing and filled with the net's own metal (notch_patches.tcl).
source flow/scripts/notch_patches.tcl
apply_notch_patches

# DATABASE, DEF AND NETLIST
# The router's patches go with extraction, so the database and DEF are written first; the DEF is
# measured again before the database is written, so that a place left stops the stage without it.
write_def $::env(BUILD)/final.def
confirm_notch_patches $::env(BUILD)/final.def
write_db $::env(BUILD)/final.odb
write_verilog -remove_cells $::env(FILL_CELLS) $::env(BUILD)/final.v
write_sdc -no_timestamp $::env(BUILD)/final.sdc

# EXTRACTED TIMING
source flow/scripts/via_resistance.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD)/final.spef
read_corner_spef $::env(BUILD)/final.spef
report_clock_latencies "routed, extracted"
set summary [open $::env(BUILD)/reports/final.txt w]
puts $summary "func_w routed, parasitics extracted, clocks propagated"
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  puts $summary [format "%-5s setup WNS %8.3f ns  TNS %9.3f ns  hold WNS %8.3f ns" $corner $setup $tns $hold]
}
close $summary
puts [exec cat $::env(BUILD)/reports/final.txt]
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
  > $::env(BUILD)/reports/final_worst.txt
