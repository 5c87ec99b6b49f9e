# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_verilog $input
  link_design $::env(DESIGN_NAME)
}

# The flow times func_w with scan_en left free, so that the scan paths also get hold repair.
# A report names its mode and reads that mode's constraints as they are.
if {[info exists mode]} {
  read_sdc constraints/$::env(LEVEL)/$mode.sdc
} else {
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  if {[file exists flow/$::env(LEVEL)/flow_constraints.tcl]} {
    source flow/$::env(LEVEL)/flow_constraints.tcl
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
source flow/scripts/corner_rc.tcl

# REPAIR CELLS
# The platform's dont-use cells, and the size-1 buffer: on the routed partition a size-1 fanout
# buffer drove 0.21 pF with a 1.3 ns slew on the worst path (reasm-route-04).
set_dont_use $::env(DONT_USE_CELLS)
foreach cell $::env(REPAIR_DONT_USE) {
  set_dont_use [get_lib_cells $cell]
}
