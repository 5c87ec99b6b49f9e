# The ECO's second round: setup and hold once more, on the routed ECO database's own extraction.
# The first round times the nets that its repairs split or add on estimates from placement. On the
# top its hold repair split the 7-load net of u_store.u_pktbuf.bank_data_q[244]: with the
# platform's wire values it read +0.239 ns at u_store.u_pktbuf.g_bank[3].u_bank.u_macro/A_DIN[52]
# and added nothing there, and even with the extraction's own resistance and capacitance per um
# the estimate of what stayed on that net read 0.295 pF against the extraction's 0.169 pF
# (+0.130 ns). The routed layout read -0.056 ns (engine-route-08). Here every net that the round
# does not change keeps its extraction, so the repairs see what sign-off sees, and they keep a
# small margin (ECO2_SETUP_MARGIN, ECO2_HOLD_MARGIN).
#
# ECO_ROUND = 3 runs the same round once more on the second round's database (12_eco3.odb): the
# second round's own repairs are timed on estimates until they are routed, and on the partition
# they moved its worst path by 0.37 ns (reasm-route-08).
# As in the first round, this session writes the placed database with the changed nets' global
# routes (11_eco2_placed.odb or 12_eco3_placed.odb), and eco_route.tcl with the same ECO_ROUND
# repairs hold in the shift mode and routes it.
set ::clock_tree_built 1
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 2}]
set input $::env(BUILD)/[dict get {2 10_eco.odb 3 11_eco2.odb} $round]
set output $::env(BUILD)/[dict get {2 11_eco2_placed.odb 3 12_eco3_placed.odb} $round]
source flow/scripts/load.tcl
source flow/scripts/via_resistance.tcl
source flow/scripts/clock_report.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set spef $::env(BUILD)/eco$round.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_corner_spef $spef
report_worst_slack -min
report_worst_slack -max

# Each net's pins and their cells' places, to find the nets that the round changes.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
  }]
}
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_pins $net]
}
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed [list [$inst getName] [[$inst getMaster] getName]]
  }
}

global_route -start_incremental
estimate_parasitics -placement
read_corner_spef $spef
# Slews first, on the extraction. The cells' own limit is 2.5 ns at the slow corner, and a net that
# the first round left at 1.69 ns behind an sg13g2_xnor2_1 (0.132 pF) took 1.40 ns and missed setup
# by 0.183 ns once routed again, where this round had read +0.148 ns (reasm-route-07): so slow an
# edge moves with every change of its wire. This session holds every net to ECO2_MAX_SLEW, a
# limit of the flow's own that the written constraints do not carry, and every SRAM input to its
# own limit less ECO2_SLEW_MARGIN: the round before left a write enable at 0.600 ns against
# 0.595 ns (reasm-route-07) and a packet-buffer data input at 0.663 ns (engine-route-10). An SRAM
# input whose slew the round before left over MACRO_INPUT_SLEW gets a buffer beside the pin first,
# as in the first round (macro_pins.tcl): reasm-route-09's write enable read 0.608 ns at sign-off,
# below the first round's distance and slew tests there.
source flow/scripts/macro_pins.tcl
if {[buffer_far_macro_inputs $::env(MACRO_INPUT_DISTANCE) sg13g2_buf_4 $::env(MACRO_INPUT_SLEW)]} {
  estimate_parasitics -placement
  read_corner_spef $spef
}
set_max_transition $::env(ECO2_MAX_SLEW) [current_design]
repair_design -cap_margin $::env(ECO_CAP_MARGIN) -slew_margin $::env(ECO2_SLEW_MARGIN)
# In the rounds that SLOW_DRIVER_ROUNDS names, the slow drivers of failing paths get a buffer
# beside them ahead of the setup repair (slow_drivers.tcl).
if {[info exists ::env(SLOW_DRIVER_ROUNDS)] && $round in $::env(SLOW_DRIVER_ROUNDS)} {
  source flow/scripts/slow_drivers.tcl
  if {[buffer_slow_drivers $::env(ECO2_SETUP_MARGIN) $::env(SLOW_DRIVER_SLEW) sg13g2_buf_8 eco${round}_slow_driver]} {
    estimate_parasitics -placement
    read_corner_spef $spef
  }
}
repair_timing -setup -setup_margin $::env(ECO2_SETUP_MARGIN) -repair_tns 100 {*}$::env(ECO2_SETUP_REPAIR_ARGS)
# A setup repair that may buffer can string rebuffer cells in series on one net: on the top of
# engine-route-13 it put 20 sg13g2_buf_2 (rebuffer33880 to rebuffer33899) behind _45572_ inside
# the re-encapsulator, 2.3 ns on the path to u_reencap.rd_ready once routed, and the flow's final
# report read -0.284 ns there after +0.053 ns on this round's own figures. As at the top's
# placement (flow/gse_engine/place.tcl), chains of four or more go, and a pass without
# buffering repairs what is left.
if {[lsearch -exact $::env(ECO2_SETUP_REPAIR_ARGS) -skip_buffering] < 0
    && [file exists flow/$::env(LEVEL)/rebuffer_chains.tcl]} {
  source flow/$::env(LEVEL)/rebuffer_chains.tcl
  remove_rebuffer_chains 4
  estimate_parasitics -placement
  read_corner_spef $spef
  repair_timing -setup -setup_margin $::env(ECO2_SETUP_MARGIN) -repair_tns 100 {*}$::env(SETUP_REPAIR_ARGS)
}
repair_timing -hold -setup_margin $::env(ECO2_SETUP_MARGIN) -hold_margin $::env(ECO2_HOLD_MARGIN)
# Cells that were placed before the round stay where they are, except those that the repair
# resized: locked, two upsized cells overlapped their neighbours on the top (DPL-0033).
foreach entry $placed {
  lassign $entry name master
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
  }
}
# The slew repair's wire buffers can stand over an SRAM or a partition, and four of them found no
# row within the legalizer's default reach (DPL-0036, engine-route-11's first try): they may move
# up to 1 mm.
detailed_placement -max_displacement {1000 1000}
foreach entry $placed {
  set inst [$block findInst [lindex $entry 0]]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# The changed nets get global routes, which the routing session keeps for the nets that it does not
# change; their old wires stay until then. With only the changed nets and those on the SRAMs',
# partitions' and die's pins routed again, the router rejected its own off-grid accesses to those
# pins in the kept wires (DRT-1010), and once those went too it found 950,231 violations after its
# first pass on engine-route-08's top, and 296,978 at 60% of the first pass on the partition: the
# routing session redraws every wire.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {!([dict exists $before [$net getName]] && [dict get $before [$net getName]] eq [net_pins $net])} {
    incr changed
  }
}
puts "ECO round $round: $changed nets changed"
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/eco${round}_congestion_func.rpt
write_db $output
