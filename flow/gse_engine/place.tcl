# The top's repair and detailed placement. As flow/scripts/place.tcl, but setup is repaired in
# two passes. The first may buffer, and the resizer then strings rebuffer cells in series on
# local nets, up to 40 buffers each driving only the next; those chains are removed, and the
# second pass repairs what is left without buffering. On the placement of bca7a3a the buffering
# pass reached -0.010 ns, removing 56 chained rebuffer cells left -0.041 ns, and the second
# pass -0.016 ns; repair without buffering alone stopped at -1.479 ns, on long wires of the
# re-encapsulator.
set input $::env(BUILD)/5_global_place.odb
source flow/scripts/load.tcl
source flow/$::env(LEVEL)/rebuffer_chains.tcl
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Every switching port gets its own buffer, then slew, capacitance and fanout are repaired.
buffer_ports -inputs -outputs
repair_design

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at the slow corner and hold at the fast one.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
remove_rebuffer_chains 4
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 {*}$::env(SETUP_REPAIR_ARGS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# DETAILED PLACEMENT
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(BUILD)/6_placed.odb
