# TEST CONTROLS IN THE FLOW'S REPAIRS
# The functional constraints hold test_mode and the test muxes' enables at 0, and the flow's
# electrical repair leaves a net alone while case analysis holds it constant. test_mode's net runs
# unbuffered from its port to the four partitions and the clock muxes across the die, and
# sign-off judges its slew in every mode: 5.49 ns at the slow corner against 2.51 ns on
# engine-route-04, where the core test mux's enable also drove 362 fF in shift against 300 fF.
# The flow's repairs see both free; the scan clock stays held, so no test clock reaches the
# functional tree.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_pins {u_clocks.u_core_test_mux.enable1_q*/Q u_clocks.u_apb_test_mux.enable1_q*/Q}]
