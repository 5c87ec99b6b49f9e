source /opt/signoff/sdc.tcl
source constraints/port_settings.tcl
set mode func_w
set ports [port_entries {signoff/gse_reasm.limits.toml constraints/gse_reasm/ports.toml}]

# CLOCKS
set core_period 8.333
set dmd_period 20.0
create_clock -name core_fast -period $core_period [get_ports core_clk]
create_clock -name dmd_clk -period $dmd_period [get_ports dmd_clk]

set_clock_uncertainty -setup [expr {ceil(30 * $core_period) / 1000}] [get_clocks core_fast]
set_clock_uncertainty -setup [expr {ceil(30 * $dmd_period) / 1000}] [get_clocks dmd_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_fast dmd_clk}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode: the test muxes pass the functional clocks and the scan muxes the functional data.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The tester holds scan_clk low outside test, which stops the scan side of the dmd_clk test mux,
# and that side's enable keeps its reset value, low.
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_pins u_dmd_test_mux.enable1_q*/Q]

set_port_drivers_and_loads $ports $mode

# SRAM READ PORTS
# The flow's SRAM views give A_DOUT a capacitance limit of 6.4e-14 pF where the load tables end
# at 0.064 pF, so the read ports are held to the tables' end here.
set_max_capacitance 0.064 [get_pins *u_macro/A_DOUT*]

# CARRIER INPUTS
set dmd [at_mean_arrival dmd_clk]
set carrier_inputs [get_ports car_*]
lassign [port_setting $ports car_tdata input_ns $mode $dmd_period] low high
set_input_delay {*}$dmd -min $low $carrier_inputs
set_input_delay {*}$dmd -max $high $carrier_inputs

# LINKS TO THE TOP
set core [at_mean_arrival core_fast]
set core_inputs [get_ports -filter "direction == input" {cfg_* egr_*}]
set core_outputs [get_ports -filter "direction == output" {egr_* evt_*}]
lassign [port_setting $ports egr_wr_ready input_ns $mode $core_period] low high
set_input_delay {*}$core -min $low $core_inputs
set_input_delay {*}$core -max $high $core_inputs
lassign [port_setting $ports egr_wr_valid output_ns $mode $core_period] low high
set_output_delay {*}$core -min $low $core_outputs
set_output_delay {*}$core -max $high $core_outputs

# SCAN PORTS
lassign [port_setting $ports scan_in input_ns $mode $core_period] low high
set_input_delay {*}$core -min $low [get_ports scan_in*]
set_input_delay {*}$core -max $high [get_ports scan_in*]
lassign [port_setting $ports scan_out output_ns $mode $core_period] low high
set_output_delay {*}$core -min $low [get_ports scan_out*]
set_output_delay {*}$core -max $high [get_ports scan_out*]

# RESETS
# Both resets are asynchronous pins that reach only their synchronizers in this mode, so each
# is bounded to one period of its domain instead of being timed against a clock.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports dmd_rst_n] $dmd_period
set_false_path -hold -from [get_ports dmd_rst_n]

# CROSSINGS
# The input FIFO passes Gray pointers through two-flop synchronizers and reads a word only after
# its pointer has arrived, so each path between the clocks must settle within the shorter period.
set_max_delay -ignore_clock_latency -from [get_clocks dmd_clk] -to [get_clocks core_fast] $core_period
set_false_path -hold -from [get_clocks dmd_clk] -to [get_clocks core_fast]
set_max_delay -ignore_clock_latency -from [get_clocks core_fast] -to [get_clocks dmd_clk] $core_period
set_false_path -hold -from [get_clocks core_fast] -to [get_clocks dmd_clk]
