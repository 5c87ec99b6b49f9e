# Insertion delay of core_clk_out: the arrival of the rising core clock edge at the port, from the
# clock port that the mode selects, on the final netlists and extracted parasitics of both levels.
# The mode's generated clock on the port is replaced by an output delay of 0 on its master, so that
# the clock's arrival at the port reads as a path.
#   PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 TREE=build MODE=func_w CORNER=slow \
#     sta -no_init -no_splash -exit scripts/clock_out_latency.tcl
source scripts/flat_load.tcl
if {$::env(MODE) ni {func_w func_n}} {
  error "clock_out_latency: core_clk_out carries a clock in func_w and func_n only"
}
set master [expr {$::env(MODE) eq "func_n" ? "core_slow" : "core_fast"}]
delete_generated_clock [get_clocks core_clk_out]
set_output_delay 0 -clock [get_clocks $master] [get_ports core_clk_out]
report_checks -rise_to [get_ports core_clk_out] -path_delay max -format full_clock_expanded -digits 3
