# One hand-off SDC, read beside the final netlist and the slow views alone.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(HANDOFF_SDC)

report_checks -path_delay max -group_path_count 1 -format end
puts "hand-off constraints: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs"
