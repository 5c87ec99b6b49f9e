source /opt/signoff/sdc.tcl
source constraints/port_settings.tcl
set mode shift
set ports [port_entries {signoff/gse_engine.limits.toml constraints/gse_engine/ports.toml}]

# CLOCKS
set scan_period 40.0
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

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

# The functional clocks reach only the rate mux, the functional sides of the test muxes and their
# reset synchronizers. None of these flops is scanned and all are timed in the functional modes,
# so the clocks are held low here. The functional sides' enables stay low from the hand-over to
# scan_clk on.
set_case_analysis 0 [get_ports {core_fast_clk core_slow_clk apb_clk dmd0_clk dmd1_clk dmd2_clk dmd3_clk}]
set_case_analysis 0 [get_pins {u_clocks.u_core_test_mux.enable0_q*/Q u_clocks.u_apb_test_mux.enable0_q*/Q}]

set_port_drivers_and_loads $ports $mode

# SRAM READ PORTS
# The flow's SRAM views give A_DOUT a capacitance limit of 6.4e-14 pF where the load tables end
# at 0.064 pF, so the read ports are held to the tables' end here.
set_max_capacitance 0.064 [get_pins *u_macro/A_DOUT*]

# PORTS
# In shift the functional ports keep their budgets, taken against scan_clk.
set scan [at_mean_arrival scan_clk]
set carrier_inputs [get_ports car*]
lassign [port_setting $ports car0_tdata input_ns $mode $scan_period] low high
set_input_delay {*}$scan -min $low $carrier_inputs
set_input_delay {*}$scan -max $high $carrier_inputs

foreach group {rtr_* mod_* apb_p*} sample {rtr_desc_data mod_tdata apb_pwdata} {
  lassign [port_setting $ports $sample input_ns $mode $scan_period] low high
  set inputs [get_ports -filter "direction == input" $group]
  set_input_delay {*}$scan -min $low $inputs
  set_input_delay {*}$scan -max $high $inputs
  lassign [port_setting $ports $sample output_ns $mode $scan_period] low high
  set outputs [get_ports -filter "direction == output" $group]
  set_output_delay {*}$scan -min $low $outputs
  set_output_delay {*}$scan -max $high $outputs
}

# SCAN PORTS
lassign [port_setting $ports scan_in input_ns $mode $scan_period] low high
set_input_delay {*}$scan -min $low [get_ports scan_in*]
set_input_delay {*}$scan -max $high [get_ports scan_in*]
lassign [port_setting $ports scan_out output_ns $mode $scan_period] low high
set_output_delay {*}$scan -min $low [get_ports scan_out*]
set_output_delay {*}$scan -max $high [get_ports scan_out*]

# RESETS
# In test mode each reset follows its pin to every flop of its domain, in the partitions too. The
# pins are asynchronous, so they are bounded to the scan period instead of being timed against the clock.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n dmd_rst_n}] $scan_period
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n dmd_rst_n}]
