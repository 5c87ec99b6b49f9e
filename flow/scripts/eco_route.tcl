# The ECO's second session: hold in the shift mode on the functionally repaired database, then
# every net routed again. The functional constraints exclude the crossings from hold, but in shift
# both sides of a crossing run on scan_clk; the pass after the tree fixed them on estimated
# parasitics, and on the routed layout the partition missed shift hold by 0.204 ns and the top by
# 0.732 ns at sign-off (reasm-route-04, engine-route-01). The nets that the functional repair
# changed carry their old wires into this session's extraction; every wire is redrawn after it.
# The later ECO rounds end the same way (eco2.tcl): the top's second round, which had no shift
# pass, left shift hold at -0.023 ns (engine-route-13). ECO_ROUND names the round: 1 (the
# default, the ECO stage), 2 or 3, or 4, the round of hold alone (eco_hold.tcl).
set ::clock_tree_built 1
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set stem [dict get {1 10_eco 2 11_eco2 3 12_eco3 4 13_eco4} $round]
set tag [dict get {1 eco 2 eco2 3 eco3 4 eco4} $round]
set input $::env(BUILD)/${stem}_placed.odb
set mode shift
source flow/scripts/load.tcl
source flow/scripts/via_resistance.tcl
set_propagated_clock [all_clocks]

set spef $::env(BUILD)/${tag}_shift.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_corner_spef $spef
report_worst_slack -min
report_worst_slack -max

remove_fillers
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed [$inst getName]
  }
}
global_route -start_incremental
# Parasitics of the nets that the repair changes or adds are estimated from placement, and every
# other net keeps its extracted parasitics: the estimate goes first and the extraction is read
# over it. Without an estimate the repair timed its new nets without wires (EST-0027): the
# partition's ECO reached +0.401 ns on a path through its own fanout buffers that sign-off then
# read at -0.389 ns (reasm-route-05).
estimate_parasitics -placement
read_corner_spef $spef
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
foreach name $placed {
  [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
}
detailed_placement
foreach name $placed {
  [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
}
global_connect
report_worst_slack -min

# Every signal wire goes, and the router connects the nets again within their global routes:
# those of the routed database, of the first session's changes and of this session's. With the
# untouched nets' wires kept, the router stopped on its own off-grid access to SRAM pins and ports
# (DRT-1010), and with those nets rerouted too it started from 569,230 violations. A new global
# route of the whole design took other paths than the global route stage had repaired for, and
# the partition's trial ECO came out at -2.35 ns with slews of 3.3 ns.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/${tag}_congestion.rpt

# DETAILED ROUTE, ANTENNAS AND FILL
set violations $::env(BUILD)/reports/${tag}_drc.rpt
# With ECO_DRT_FIRST_ITERS set, each call of the router stops after that many passes. With
# ECO_DRT_CLEAR_MARGIN (um) set as well, a call that leaves violations is followed, up to three
# times, by one in which the wires of every signal net with a pin within that margin of a
# violation are taken out first; without it, a second call goes on from the first call's wires
# with the router's own schedule.
proc eco_clear_violations {report margin_um} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set margin [expr {int($margin_um * $dbu)}]
  set boxes {}
  set f [open $report]
  foreach line [split [read $f] "\n"] {
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [expr {int($x0 * $dbu) - $margin}] [expr {int($y0 * $dbu) - $margin}] \
                          [expr {int($x1 * $dbu) + $margin}] [expr {int($y1 * $dbu) + $margin}]]
    }
  }
  close $f
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} continue
      foreach it [$inst getITerms] {
        set net [$it getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
      }
      break
    }
  }
  set cleared 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "Violations cleared: [llength $boxes] markers, wires of $cleared nets taken out"
  return [llength $boxes]
}
proc eco_detailed_route {violations} {
  if {![info exists ::env(ECO_DRT_FIRST_ITERS)] || $::env(ECO_DRT_FIRST_ITERS) eq ""} {
    detailed_route -output_drc $violations -verbose 1
    return
  }
  detailed_route -output_drc $violations -verbose 1 -droute_end_iter $::env(ECO_DRT_FIRST_ITERS)
  if {![info exists ::env(ECO_DRT_CLEAR_MARGIN)] || $::env(ECO_DRT_CLEAR_MARGIN) eq ""} {
    detailed_route -output_drc $violations -verbose 1
    return
  }
  for {set try 0} {$try < 3} {incr try} {
    if {[eco_clear_violations $violations $::env(ECO_DRT_CLEAR_MARGIN)] == 0} break
    detailed_route -output_drc $violations -verbose 1 -droute_end_iter $::env(ECO_DRT_FIRST_ITERS)
  }
}
eco_detailed_route $violations
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
  eco_detailed_route $violations
  incr rounds
}
check_antennas -report_file $::env(BUILD)/reports/${tag}_antennas.txt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO round $round"
}
write_db $::env(BUILD)/${stem}.odb
