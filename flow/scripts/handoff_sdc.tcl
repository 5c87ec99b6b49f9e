# Each mode's constraints as sign-off reads them on the final layout, written out flat, so that
# they load beside the final netlist with no script of the repository.
set ::clock_tree_built 1
set input $::env(BUILD)/final.odb
set mode $::env(HANDOFF_MODE)
source flow/scripts/load.tcl
source flow/scripts/via_resistance.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)

set spef $::env(BUILD)/views/$::env(DESIGN_NAME)_$mode.spef
write_spef $spef
read_corner_spef $spef

write_sdc -no_timestamp $::env(BUILD)/views/$::env(DESIGN_NAME)_$mode.sdc
file delete {*}[glob [file rootname $spef]*.spef]
