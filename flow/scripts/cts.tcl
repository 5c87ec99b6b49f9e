set input $::env(BUILD)/6_placed.odb
source flow/scripts/load.tcl
if {[info exists ::env(PARTITION_LEF)]} {
  source flow/scripts/partition_views.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/scripts/via_resistance.tcl
source flow/scripts/clock_report.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# LOGIC ON NEAR-CRITICAL PATHS
# The tree's buffers, and at the top its padding (1,298 sg13g2_buf_16 on engine-route-27), are
# placed where their loads or drivers are, and their legalization pushes the placed logic aside:
# on engine-route-27 the event counters' 24-bit incrementer moved by up to 170 um, and its path
# went from +0.929 ns after placement to -2.270 ns at global route. Holding all logic in place
# instead sent the tree's cells to far free sites and its latency to 7.36 ns (engine-route-28).
# Here only the cells on the paths that have less than TREE_HOLD_SLACK (ns) of setup slack, read
# now with ideal clocks, are held while the tree is legalized; the rest give the tree room.
set tree_held_names [dict create]
if {[info exists ::env(TREE_HOLD_SLACK)] && $::env(TREE_HOLD_SLACK) ne ""} {
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $::env(TREE_HOLD_SLACK)] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL"} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} continue
      if {[string match u_clocks.* [$inst getName]]} continue
      dict set tree_held_names [$inst getName] 1
    }
  }
  puts "Logic on paths under $::env(TREE_HOLD_SLACK) ns of setup slack: [dict size $tree_held_names] cells"
}

# SRAM CLOCK GATES
# Each SRAM's gate is moved beside the SRAM's clock pin, so that the weak gating cell drives a
# short wire. From 500 um away it gave the pin a 1.1 ns slew at the slow corner, and the SRAM's
# hold time grew to 1.8 ns.
set block [ord::get_db_block]
set gates [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set inst
}]
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set pin [$iterm getBBox]
    $gate setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
}
detailed_placement

# LEVEL'S OWN STEPS
if {[file exists flow/$::env(LEVEL)/pre_cts.tcl]} {
  source flow/$::env(LEVEL)/pre_cts.tcl
}

# SCAN CLOCK
# The functional constraints hold scan_clk low, but in shift it clocks the carrier test mux and
# its reset synchronizer, so it gets a tree of its own.
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8 sinks
# and the trunk is buffered every CTS_BUF_DISTANCE. The tree gets no non-default rule, because
# repair_timing after a tree with one stops on ODB-0445.
clock_tree_synthesis {*}$::env(CTS_ARGS)
delete_clock [get_clocks scan_clk]

# CLOCK FANOUT
# Small trees get no branch buffers at this buffer distance, so a root can drive more than eight
# leaf buffers. Its loads are split by position into groups behind buffers of the same size.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads [list [[$iterm getBBox] xMin] $iterm]
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} continue
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue

    set loads [lsort -integer -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set buffer [odb::dbInst_create $block $master clkbuf_split_$added]
      set branch [odb::dbNet_create $block clknet_split_$added]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      set x 0
      set y 0
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      foreach entry $group {
        set iterm [lindex $entry 1]
        set box [$iterm getBBox]
        set x [expr {$x + [$box xMin] / [llength $group]}]
        set y [expr {$y + [$box yMin] / [llength $group]}]
        $iterm disconnect
        $iterm connect $branch
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  puts "Split clock nets over $limit loads with $added buffers"
}
split_clock_fanout 8

# The tree's first buffers behind each gate stand beside it, for the same reason.
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set output [$gate findITerm GCLK]
  if {[$output getNet] eq "NULL"} continue
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
    set box [$gate getBBox]
    [$iterm getInst] setLocation [$box xMax] [$box yMin]
  }
}

source flow/scripts/clock_mux_flops.tcl
tie_clock_mux_flops
set_propagated_clock [all_clocks]
source flow/scripts/trim_delay_chains.tcl
trim_delay_chains slow
set tree_held {}
dict for {name -} $tree_held_names {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend tree_held $inst
  }
}
if {[file exists flow/$::env(LEVEL)/post_cts.tcl]} {
  source flow/$::env(LEVEL)/post_cts.tcl
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $tree_held {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
report_clock_latencies "after the tree"
write_db $::env(BUILD)/7_cts_raw.odb
if {[info exists ::env(CTS_TREE_ONLY)]} {
  exit
}

# CONSTRAINTS AGAIN
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
if {[file exists flow/$::env(LEVEL)/flow_constraints.tcl]} {
  source flow/$::env(LEVEL)/flow_constraints.tcl
}
estimate_parasitics -placement

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at the slow corner and hold at the fast one.
# Capacitance keeps a margin for the routed wires, which the SRAM outputs' 64 fF limit needs.
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns 100 {*}$::env(SETUP_REPAIR_ARGS)
repair_timing -hold -setup_margin $::env(REPAIR_SETUP_MARGIN) -hold_margin $::env(CTS_HOLD_MARGIN)

# DETAILED PLACEMENT
# The padding that spaced the tree's buffers is dropped here: with it, the hold buffers of the
# top's scan paths found no site in the re-encapsulator's dense rows.
set_placement_padding -global -left 0 -right 0
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_latencies "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(BUILD)/7_cts_tree.odb
