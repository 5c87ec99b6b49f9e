# Run by the tree stage between the tree and the shift-mode hold repair (flow/backend.mk); it
# writes the tree's database again.
set ::clock_tree_built 1
set input $::env(BUILD)/7_cts_tree.odb
set mode shift
source flow/scripts/load.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/scripts/via_resistance.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# SCAN CLOCK BALANCE
# In shift, scan_clk reaches the core registers through the core test mux, the trunk and the padded
# register tree; the APB registers through the APB test mux and their short tree; and each
# partition's carrier side through the partition's scan_clk pin, which the partition's constraints
# take at the time of its core_clk pin. After the tree of engine-route-02 the APB registers led the
# core registers by 1.7 ns and the scan_clk pins led the core_clk pins by 2.6 to 2.9 ns at the slow
# corner, and the shift-mode hold pass put some twenty delay cells on each APB-to-core path.
# Each leading side instead takes a chain of delay cells on its scan clock alone: the APB test
# mux's scan side with its reset synchronizer, and each partition's scan_clk pin. The functional
# clocks keep their trees. A chain grows one cell at a time while the side stays ahead of its
# target at every corner; the hold pass then mends what is left.
# One sg13g2_dlygate4sd3_1 was too coarse a step: on engine-route-13 it would have put u_reasm1's
# scan_clk pin after its core_clk pin, so that pin kept no cell and stayed 0.279 ns ahead at the
# fast corner (0.773 ns slow), u_reasm2's 0.313 ns; flat timing then read shift hold -0.134 ns
# inside the partitions, from the carrier side to the core side (flat-09). A chain now takes
# delay cells while they fit, then sg13g2_buf_2 cells, each some tens of ps, while those fit.
set block [ord::get_db_block]
set balance_masters [lmap name {sg13g2_dlygate4sd3_1 sg13g2_buf_2} { [ord::get_db] findMaster $name }]

proc clean_name {inst} { string map {\\ ""} [$inst getName] }
proc net_loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Register clock pins behind a net, through buffers, inverters, gates and the clock muxes' OR.
proc registers_behind {net} {
  set found {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [output_iterm $inst]
    if {[regexp {^sg13g2_(buf|inv|s?lgcp|or2|and2|dlygate)} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[registers_behind [$output getNet]]
    } elseif {[$iterm getMTerm] ne "NULL" && [[$inst getMaster] isBlock] == 0} {
      lappend found "[clean_name $inst]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

# The scan clock's loads, through the tree builder's buffers, whose instance matches a pattern.
# The search stops at inverters: a falling-edge flop behind one must keep it. Synthesis gave the
# APB and core test muxes' falling-edge enable flops one inverter on scan_clk, the search went
# through it, and the chain then clocked u_apb_test_mux.enable1_q on the rising edge (the top's
# equivalence check on engine-route-07).
proc scan_loads {net patterns} {
  set found {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set name [clean_name $inst]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name] || [string match $pattern "$name/[[$iterm getMTerm] getName]"]} { set matched 1 }
    }
    if {$matched} {
      lappend found $iterm
    } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      set output [output_iterm $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet] $patterns]
      }
    }
  }
  return $found
}

proc mean_at {names arrival corner} {
  set values {}
  foreach name $names {
    if {[dict exists $arrival $name]} { lappend values [dict get $arrival $name $corner] }
  }
  if {![llength $values]} { error "shift balance: no timed register among [llength $names] clock pins" }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc scan_arrivals {} {
  set found [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ne "scan_clk"} continue
    dict for {pin corners} $pins {
      dict set found [get_full_name $pin] $corners
    }
  }
  return $found
}

proc pin_times {name} {
  # Arrivals are searched again after a change only when a slack is asked for.
  sta::worst_slack_cmd max
  set pin [get_pins $name]
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] scan_clk]
}

# A chain of cells, one for each master in the list, between the source net and the loads.
proc build_chain {block masters label source loads x y} {
  foreach iterm $loads {
    $iterm disconnect
  }
  for {set index 0} {[set inst [$block findInst scan_balance_${label}_$index]] ne "NULL"} {incr index} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy [$block findNet scan_balance_${label}_net_$index]
  }
  set from $source
  set index 0
  foreach master $masters {
    set cell [odb::dbInst_create $block $master scan_balance_${label}_$index]
    set to [odb::dbNet_create $block scan_balance_${label}_net_$index]
    $to setSigType CLOCK
    [$cell findITerm A] connect $from
    [$cell findITerm X] connect $to
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set from $to
    incr index
  }
  foreach iterm $loads {
    $iterm connect $from
  }
}

# Grows a chain while the side's arrival stays at or below its target at every corner: first with
# the first master, then with each finer one. The arguments are scripts, since the targets move
# little but are read again after every change.
# A tail of masters, if given, always ends the chain and drives the loads.
proc balance_side {block masters label loads x y target_script lead_script {tail {}}} {
  set source [[lindex $loads 0] getNet]
  set chain {}
  foreach master $masters {
    while {[llength $chain] < 24} {
      build_chain $block [concat $chain [list $master] $tail] $label $source $loads $x $y
      estimate_parasitics -placement
      set target [uplevel #0 $target_script]
      set lead [uplevel #0 $lead_script]
      set over 0
      dict for {corner time} $lead {
        if {$time > [dict get $target $corner]} { set over 1 }
      }
      if {$over} break
      lappend chain $master
    }
  }
  build_chain $block [concat $chain $tail] $label $source $loads $x $y
  estimate_parasitics -placement
  set target [uplevel #0 $target_script]
  set lead [uplevel #0 $lead_script]
  set counts [lmap master $masters { format "%d %s" [llength [lsearch -all -exact $chain $master]] [$master getName] }]
  foreach master $tail {
    lappend counts "1 [$master getName] at the loads"
  }
  puts [format "Scan clock balance %-8s %s, %s" $label [join $counts " and "] \
    [join [lmap corner [dict keys $lead] { format "%s %.3f ns to %.3f" $corner \
      [expr {[dict get $lead $corner] * 1e9}] [expr {[dict get $target $corner] * 1e9}] }] ", "]]
}

set scan_root [[$block findBTerm scan_clk] getNet]
estimate_parasitics -placement

# APB SIDE
set core_mux_out [[[$block findInst u_clocks.u_core_test_mux.u_or] findITerm X] getNet]
set apb_mux_out [[[$block findInst u_clocks.u_apb_test_mux.u_or] findITerm X] getNet]
set ::core_registers [registers_behind $core_mux_out]
set ::apb_registers [registers_behind $apb_mux_out]
puts "Scan clock balance: [llength $::core_registers] core and [llength $::apb_registers] APB register clock pins"
set apb_loads [scan_loads $scan_root {u_clocks.u_apb_test_mux.* u_clocks.u_apb_scan_rst_sync.*}]
if {[llength $apb_loads] < 2} { error "shift balance: the APB test mux's scan side has [llength $apb_loads] loads" }
set box [[[lindex $apb_loads 0] getInst] getBBox]
balance_side $block $balance_masters apb $apb_loads [$box xMin] [$box yMin] {
  set arrival [scan_arrivals]
  dict create slow [mean_at $::core_registers $arrival slow] fast [mean_at $::core_registers $arrival fast]
} {
  set arrival [scan_arrivals]
  dict create slow [mean_at $::apb_registers $arrival slow] fast [mean_at $::apb_registers $arrival fast]
}

# PARTITION SCAN PINS
# Each scan_clk pin, whose view gives it 0.355 pF, is driven by a sg13g2_buf_16 of its own beside
# it, whatever its chain. Where a chain took no cell, the pin hung on the scan clock's tree buffer,
# and the first ECO round's balance buffers, which it places at the pin net's driver, stood there:
# 1.3 and 1.2 mm from the pins of u_reasm0 and u_reasm3 on engine-route-24, whose pins read 0.587
# and 0.508 ns of slew at the slow corner, and u_reasm2's 0.816 ns behind a sg13g2_buf_2. With the
# driver beside the pin, the net that a later balance at the pin adds is short, and its estimate
# stands for its route.
set pin_driver [list [[ord::get_db] findMaster sg13g2_buf_16]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gse_reasm"} continue
  set name [clean_name $inst]
  set pin [$inst findITerm scan_clk]
  set box [$pin getBBox]
  balance_side $block $balance_masters $name [list $pin] [$box xMin] [expr {[$box yMin] - 20000}] \
    [list pin_times $name/core_clk] [list pin_times $name/scan_clk] $pin_driver
}

# The chains stand on placed cells; they move at most 200 um to the nearest free sites.
detailed_placement -max_displacement {200 200}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
write_db $::env(BUILD)/7_cts_tree.odb
