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
# The arcs count from the level's clock pins through its own tree: with ideal clocks a
# partition's clock-to-output leaves out its insertion delay (0.64 ns where the routed partition
# reads 2.89 ns from core_clk to egr_req_length[4] at the slow corner), and the top then times
# those paths early. views.sdc, unlike the modes' SDCs, does not propagate the clocks itself.
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "views: clock [get_property $clock full_name] is ideal, so the views would leave out the clock tree"
  }
}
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
