set input $::env(BUILD)/6_placed.odb
set mode func_w
source flow/scripts/load.tcl
estimate_parasitics -placement
file mkdir $::env(BUILD)/abstract

# The views serve every mode of the top, so the carrier side is timed from both of its clocks:
# scan_clk is defined as well, and the carrier test mux is left free.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
unset_case_analysis [get_ports {test_mode scan_clk}]
unset_case_analysis [get_pins u_dmd_test_mux.enable1_q*/Q]

# One corner is loaded in each session, so that every view keeps its own clock-to-output.
set corner $::env(CORNERS)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(BUILD)/abstract/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/abstract/$::env(DESIGN_NAME).lef
  source flow/scripts/outline_obstructions.tcl
  outline_obstructions $::env(BUILD)/abstract/$::env(DESIGN_NAME).lef
}
