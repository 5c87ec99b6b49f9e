set input $::env(BUILD)/5_global_place.odb
source flow/scripts/load.tcl
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Every switching port gets its own buffer, then slew, capacitance and fanout are repaired.
buffer_ports -inputs -outputs
repair_design

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at the slow corner and hold at the fast one.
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
