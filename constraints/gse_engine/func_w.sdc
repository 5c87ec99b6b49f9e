source /opt/signoff/sdc.tcl
source constraints/port_settings.tcl
set mode func_w
set ports [port_entries {signoff/gse_engine.limits.toml constraints/gse_engine/ports.toml}]

# CLOCKS
set core_period 8.333
set slow_period 16.666
set dmd_period 20.0
set apb_period 20.0
create_clock -name core_fast -period $core_period [get_ports core_fast_clk]
create_clock -name core_slow -period $slow_period [get_ports core_slow_clk]
create_clock -name dmd_clk -period $dmd_period [get_ports {dmd0_clk dmd1_clk dmd2_clk dmd3_clk}]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
create_generated_clock -name core_clk_out -master_clock core_fast -source [get_ports core_fast_clk] \
  -divide_by 1 [get_ports core_clk_out]

foreach {clock period} [list core_fast $core_period core_slow $slow_period dmd_clk $dmd_period apb_clk $apb_period] {
  set_clock_uncertainty -setup [expr {ceil(30 * $period) / 1000}] [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode: the test muxes pass the functional clocks and the scan muxes the functional data.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The tester holds scan_clk low outside test, which stops the scan side of the core and APB test
# muxes, and those sides' enables keep their reset value, low.
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_pins {u_clocks.u_core_test_mux.enable1_q*/Q u_clocks.u_apb_test_mux.enable1_q*/Q}]

# The rate register selects core_fast in this mode, so the rate mux's core_slow side is held off
# at its gate output. core_slow then clocks only that side's own synchronizers.
set_case_analysis 0 [get_pins u_clocks.u_rate_mux.u_gate1/GCLK]

set_port_drivers_and_loads $ports $mode

# SRAM READ PORTS
# The flow's SRAM views give A_DOUT a capacitance limit of 6.4e-14 pF where the load tables end
# at 0.064 pF, so the read ports are held to the tables' end here.
set_max_capacitance 0.064 [get_pins *u_macro/A_DOUT*]

# CARRIER INPUTS
set dmd [at_mean_arrival dmd_clk]
set carrier_inputs [get_ports car*]
lassign [port_setting $ports car0_tdata input_ns $mode $dmd_period] low high
set_input_delay {*}$dmd -min $low $carrier_inputs
set_input_delay {*}$dmd -max $high $carrier_inputs

# ROUTER AND MODULATOR
set core [at_mean_arrival core_fast]
foreach group {rtr_* mod_*} sample {rtr_desc_data mod_tdata} {
  lassign [port_setting $ports $sample input_ns $mode $core_period] low high
  set inputs [get_ports -filter "direction == input" $group]
  set_input_delay {*}$core -min $low $inputs
  set_input_delay {*}$core -max $high $inputs
  lassign [port_setting $ports $sample output_ns $mode $core_period] low high
  set outputs [get_ports -filter "direction == output" $group]
  set_output_delay {*}$core -min $low $outputs
  set_output_delay {*}$core -max $high $outputs
}

# APB
set apb [at_mean_arrival apb_clk]
lassign [port_setting $ports apb_pwdata input_ns $mode $apb_period] low high
set apb_inputs [get_ports -filter "direction == input" apb_p*]
set_input_delay {*}$apb -min $low $apb_inputs
set_input_delay {*}$apb -max $high $apb_inputs
lassign [port_setting $ports apb_prdata output_ns $mode $apb_period] low high
set apb_outputs [get_ports -filter "direction == output" apb_p*]
set_output_delay {*}$apb -min $low $apb_outputs
set_output_delay {*}$apb -max $high $apb_outputs

# SCAN PORTS
# The scan ports carry nothing while scan_en deselects every scan input, and they meet the
# partitions' carrier-side chains, which run on another clock. They are only bounded to one core
# period here, as crossings, and shift times them against scan_clk.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] $core_period
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency -to [get_ports scan_out*] $core_period
set_false_path -hold -to [get_ports scan_out*]

# RESETS
# The reset pins are asynchronous and reach only reset synchronizers in this mode, those of the
# partitions too, so they are bounded to one core period instead of being timed against a clock.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n dmd_rst_n}] $core_period
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n dmd_rst_n}]

# CROSSINGS
# Register fields, counter snapshots and the rate select cross between apb_clk and the core through
# request and acknowledge handshakes, whose data are held until the synchronized request arrives.
# Each path must settle within the shorter of the two periods.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_fast] $core_period
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_fast]
set_max_delay -ignore_clock_latency -from [get_clocks core_fast] -to [get_clocks apb_clk] $core_period
set_false_path -hold -from [get_clocks core_fast] -to [get_clocks apb_clk]

# The rate select reaches the rate mux's core_slow synchronizer, and the two sides of the mux
# exchange their enables through each other's synchronizers.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_slow] $core_period
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_slow]
set_max_delay -ignore_clock_latency -from [get_clocks core_fast] -to [get_clocks core_slow] $core_period
set_false_path -hold -from [get_clocks core_fast] -to [get_clocks core_slow]
set_max_delay -ignore_clock_latency -from [get_clocks core_slow] -to [get_clocks core_fast] $core_period
set_false_path -hold -from [get_clocks core_slow] -to [get_clocks core_fast]
