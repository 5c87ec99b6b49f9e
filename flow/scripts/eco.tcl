# Timing and electrical ECO on the routed database, on parasitics extracted as sign-off extracts
# them, in the functional constraints. The shift mode's hold pass and the routing follow in
# eco_route.tcl, which takes this stage's database with the old wires still on it.
set ::clock_tree_built 1
set input $::env(BUILD)/9_route.odb
source flow/scripts/load.tcl
source flow/scripts/via_resistance.tcl
source flow/scripts/clock_report.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# EXTRACTED TIMING
set spef $::env(BUILD)/eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_corner_spef $spef
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# Cells that were placed before the ECO stay where they are; only new and resized cells move.
remove_fillers
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed [list [$inst getName] [[$inst getMaster] getName]]
  }
}
global_route -start_incremental
# Parasitics of the nets that the repair changes or adds are estimated from placement, and every
# other net keeps its extracted parasitics: the estimate goes first and the extraction is read
# over it. Without an estimate the repair timed its new nets without wires (EST-0027): the
# partition's ECO reached +0.401 ns on a path through its own fanout buffers that sign-off then
# read at -0.389 ns (reasm-route-05).
estimate_parasitics -placement
read_corner_spef $spef
if {[file exists flow/$::env(LEVEL)/eco_clock.tcl]} {
  source flow/scripts/trim_delay_chains.tcl
  source flow/$::env(LEVEL)/eco_clock.tcl
}
source flow/scripts/macro_pins.tcl
set macro_cells [tie_macro_pins $::env(TIE_MACRO_DISTANCE)]
incr macro_cells [buffer_far_macro_inputs $::env(MACRO_INPUT_DISTANCE) sg13g2_buf_4 $::env(MACRO_INPUT_SLEW)]
if {$macro_cells} {
  estimate_parasitics -placement
  read_corner_spef $spef
}
source flow/scripts/hold_cells.tcl
if {[remove_critical_delay_cells $::env(ECO_SETUP_MARGIN)]} {
  # The resized cells' nets are estimated again, as the SRAM pins' above; without this the
  # electrical repair stopped with EST-0104 (inconsistent parasitics state).
  estimate_parasitics -placement
  read_corner_spef $spef
}
repair_design -cap_margin $::env(ECO_CAP_MARGIN) -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 {*}$::env(SETUP_REPAIR_ARGS)
repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)
foreach entry $placed {
  lassign $entry name master
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $placed {
  set inst [[ord::get_db_block] findInst [lindex $entry 0]]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# The changed nets get global routes, which the second session keeps for the nets that it does not
# change; their old wires stay until then.
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/eco_congestion_func.rpt
write_db $::env(BUILD)/10_eco_placed.odb
