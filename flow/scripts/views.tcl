# The timing views count from the partition's pins, so the inputs get no driving cell: the
# tool would otherwise add the driver's delay into every arc.
rename set_driving_cell set_driving_cell_from_sdc
proc set_driving_cell {args} {}

set ::clock_tree_built 1
set input $::env(BUILD)/final.odb
# The views serve every mode: constraints/LEVEL/views.sdc puts a clock on each clock port and
# selects no mode, so the arcs of func_w, func_n and shift all stand in one view.
set mode views
source flow/scripts/load.tcl
source flow/scripts/via_resistance.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)

# One corner is loaded in each session, so that every view keeps its own clock-to-output.
set corner $::env(CORNERS)
set spef $::env(BUILD)/views/$::env(DESIGN_NAME)_$corner.spef
write_spef $spef
read_corner_spef $spef

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(BUILD)/views/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/views/$::env(DESIGN_NAME).lef
  source flow/scripts/outline_obstructions.tcl
  outline_obstructions $::env(BUILD)/views/$::env(DESIGN_NAME).lef
}
