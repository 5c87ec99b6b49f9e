source /opt/signoff/sdc.tcl
source constraints/port_settings.tcl
set mode shift
set ports [port_entries {signoff/gse_reasm.limits.toml constraints/gse_reasm/ports.toml}]

# CLOCKS
# The top's test mux puts the tester clock on core_clk, and the partition's own test mux takes it
# from scan_clk for the carrier side, so one clock stands on both ports.
set scan_period 40.0
create_clock -name scan_clk -period $scan_period [get_ports {core_clk scan_clk}]

set_clock_uncertainty -setup [expr {ceil(30 * $scan_period) / 1000}] [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Scan shift: the test muxes pass scan_clk and every scan flop takes its scan input.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# dmd_clk reaches only the functional side of the carrier test mux, whose flops are not scanned
# and are timed in the functional modes, so it is held low here. That side's enable stays low
# from the hand-over to scan_clk on.
set_case_analysis 0 [get_ports dmd_clk]
set_case_analysis 0 [get_pins u_dmd_test_mux.enable0_q*/Q]

set_port_drivers_and_loads $ports $mode

# SRAM READ PORTS
# The flow's SRAM views give A_DOUT a capacitance limit of 6.4e-14 pF where the load tables end
# at 0.064 pF, so the read ports are held to the tables' end here.
set_max_capacitance 0.064 [get_pins *u_macro/A_DOUT*]

# PORTS
set scan [at_mean_arrival scan_clk]
set carrier_inputs [get_ports car_*]
lassign [port_setting $ports car_tdata input_ns $mode $scan_period] low high
set_input_delay {*}$scan -min $low $carrier_inputs
set_input_delay {*}$scan -max $high $carrier_inputs

set core_inputs [get_ports -filter "direction == input" {cfg_* egr_*}]
set core_outputs [get_ports -filter "direction == output" {egr_* evt_*}]
lassign [port_setting $ports egr_wr_ready input_ns $mode $scan_period] low high
set_input_delay {*}$scan -min $low $core_inputs
set_input_delay {*}$scan -max $high $core_inputs
lassign [port_setting $ports egr_wr_valid output_ns $mode $scan_period] low high
set_output_delay {*}$scan -min $low $core_outputs
set_output_delay {*}$scan -max $high $core_outputs

# SCAN PORTS
lassign [port_setting $ports scan_in input_ns $mode $scan_period] low high
set_input_delay {*}$scan -min $low [get_ports scan_in*]
set_input_delay {*}$scan -max $high [get_ports scan_in*]
lassign [port_setting $ports scan_out output_ns $mode $scan_period] low high
set_output_delay {*}$scan -min $low [get_ports scan_out*]
set_output_delay {*}$scan -max $high [get_ports scan_out*]

# RESETS
# In test mode each reset follows its pin to every flop of its domain. The pins are asynchronous,
# so they are bounded to the scan period instead of being timed against the clock.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n dmd_rst_n}] $scan_period
set_false_path -hold -from [get_ports {core_rst_n dmd_rst_n}]
