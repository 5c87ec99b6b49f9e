# CLOCKS
# The timing views serve every mode, so each clock stands on its own port, both sides of the
# rate mux and of the test muxes pass their clocks, and only test_mode is held (below).
create_clock -name core_fast -period 8.333 [get_ports core_fast_clk]
create_clock -name core_slow -period 16.666 [get_ports core_slow_clk]
create_clock -name dmd_clk -period 20.0 [get_ports {dmd0_clk dmd1_clk dmd2_clk dmd3_clk}]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# MODE
# test_mode selects each reset synchronizer's bypass, which passes a reset pin straight to its
# domain's registers while the tester holds the pin still. Held low, it leaves the resets their
# functional arcs, and the test muxes still pass both clocks, since their enables are left free.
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
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n dmd_rst_n}]
