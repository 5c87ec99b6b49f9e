# CLOCKS
# The timing views serve every mode, so each clock stands on its own port and only test_mode is
# held (below). The top's test mux puts the tester clock on core_clk in shift, where the view's
# core_clk arcs serve it as they serve core_fast and core_slow.
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name dmd_clk -period 20.0 [get_ports dmd_clk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# MODE
# test_mode selects each reset synchronizer's bypass, which passes a reset pin straight to its
# domain's registers while the tester holds the pin still. Held low, it leaves the resets their
# functional arcs, and the test mux on the carrier side still passes both clocks, since its
# enables are left free.
set_case_analysis 0 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM READ PORTS
# The flow's SRAM views give A_DOUT a capacitance limit of 6.4e-14 pF where the load tables end
# at 0.064 pF, so the read ports are held to the tables' end here.
set_max_capacitance 0.064 [get_pins *u_macro/A_DOUT*]

# RESETS
# The reset pins are asynchronous in every mode and take no hold check, as in each mode's SDC.
set_false_path -hold -from [get_ports {core_rst_n dmd_rst_n}]
