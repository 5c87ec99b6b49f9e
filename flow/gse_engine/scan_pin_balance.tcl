# ROUTED SCAN CLOCK BALANCE AT THE PARTITION PINS
# Run by the ECO's round of hold alone between its functional session (eco_hold.tcl) and its
# shift session (eco_route.tcl), on 13_eco4_placed.odb, in the shift mode; it writes that
# database again.
#
# In shift both sides of each partition run on scan_clk: the carrier side through the partition's
# scan_clk pin and the core side through its core_clk pin, and the partition's constraints take
# both pins at one time. The tree stage balances the two pins on placement estimates
# (shift_balance.tcl). On the routed layout of engine-route-25 the core_clk pins saw scan_clk
# 0.509, 0.506, 0.120 and 0.504 ns after the scan_clk pins at the slow corner and 0.179, 0.232,
# 0.144 and 0.197 ns at the fast one (u_reasm0 to u_reasm3), and flat timing read shift hold
# -0.252 ns inside u_reasm1, from the carrier side's write pointer to the core side's
# synchronizer. The top's hold repair cannot see these paths, which lie inside the partition's
# view.
#
# Here the two pins are read on the extraction of the round before, and each scan_clk pin that
# leads its core_clk pin takes a chain of cells beside it, between the pin and its driver, the
# tree stage's sg13g2_buf_16 beside the pin: delay cells while they fit, then sg13g2_buf_2 cells,
# each added while the scan_clk pin stays at or before the core_clk pin at every corner, so that
# no path from the core side to the carrier side loses hold. A sg13g2_buf_16 ends every chain and
# drives the pin, whose view gives it 0.355 pF: behind a sg13g2_buf_2 it read 0.816 ns of slew at
# the slow corner (engine-route-24). Only the short nets beside the pin
# change and are estimated from placement; the rest keep their extracted parasitics. The shift
# session that follows repairs hold on the whole layout and routes every net again.
set ::clock_tree_built 1
set input $::env(BUILD)/13_eco4_placed.odb
set mode shift
source flow/scripts/load.tcl
source flow/scripts/via_resistance.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set spef $::env(BUILD)/eco4_scan_pins.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
estimate_parasitics -placement
read_corner_spef $spef

set block [ord::get_db_block]
# The round's functional session has taken the fillers out; a database that still holds them
# leaves the chains no site.
remove_fillers
proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "scan pin balance: no master $name" }
  return $master
}
set masters [lmap name {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} { find_master $name }]
set tail [list [find_master sg13g2_buf_16]]

proc clean_name {inst} { string map {\\ ""} [$inst getName] }

# The arrival of scan_clk at a pin, rising, for each corner.
proc pin_times {name} {
  # Arrivals are searched again after a change only when a slack is asked for.
  sta::worst_slack_cmd max
  set pin [get_pins $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times scan_clk]} {
    error "scan pin balance: $name has no scan_clk arrival"
  }
  return [dict get $times scan_clk]
}

proc lead_text {lead} {
  join [lmap corner [dict keys $lead] { format "%s %.3f ns" $corner [expr {[dict get $lead $corner] * 1e9}] }] ", "
}

# core_clk arrival less scan_clk arrival at each corner.
proc pin_lead {name} {
  set core [pin_times $name/core_clk]
  set scan [pin_times $name/scan_clk]
  set lead [dict create]
  dict for {corner time} $core {
    dict set lead $corner [expr {$time - [dict get $scan $corner]}]
  }
  return $lead
}

# A chain of cells, one for each master in the list, between the pin and the net that drives it,
# placed beside the pin. The chain of an earlier trial is taken out first.
proc build_chain {block chain label pin source x y} {
  $pin disconnect
  for {set index 0} {[set inst [$block findInst scan_pin_${label}_$index]] ne "NULL"} {incr index} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy [$block findNet scan_pin_${label}_net_$index]
  }
  set from $source
  set index 0
  foreach master $chain {
    set cell [odb::dbInst_create $block $master scan_pin_${label}_$index]
    set to [odb::dbNet_create $block scan_pin_${label}_net_$index]
    $to setSigType CLOCK
    [$cell findITerm A] connect $from
    [$cell findITerm X] connect $to
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set from $to
    incr index
  }
  $pin connect $from
}

set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gse_reasm"} continue
  incr partitions
  set name [clean_name $inst]
  set pin [$inst findITerm scan_clk]
  set source [$pin getNet]
  if {$source eq "NULL"} { error "scan pin balance: $name/scan_clk is not connected" }
  set driver [$source getFirstOutput]
  if {$driver eq "NULL"} { error "scan pin balance: $name/scan_clk has no driver" }
  set box [$pin getBBox]
  set x [$box xMin]
  set y [expr {[$box yMin] - 20000}]
  set before [pin_lead $name]
  # The tail alone must fit, or the pin keeps its driver.
  build_chain $block $tail $name $pin $source $x $y
  estimate_parasitics -placement
  read_corner_spef $spef
  set fits 1
  dict for {corner time} [pin_lead $name] {
    if {$time < 0} { set fits 0 }
  }
  set chain {}
  set trial_masters {}
  if {$fits} {
    set trial_masters $masters
  }
  foreach master $trial_masters {
    while {[llength $chain] < 12} {
      build_chain $block [concat $chain [list $master] $tail] $name $pin $source $x $y
      estimate_parasitics -placement
      read_corner_spef $spef
      set over 0
      dict for {corner time} [pin_lead $name] {
        if {$time < 0} { set over 1 }
      }
      if {$over} break
      lappend chain $master
    }
  }
  if {$fits} {
    lappend chain {*}$tail
  }
  build_chain $block $chain $name $pin $source $x $y
  estimate_parasitics -placement
  read_corner_spef $spef
  set counts [lmap master [concat $masters $tail] { format "%d %s" [llength [lsearch -all -exact $chain $master]] [$master getName] }]
  puts [format "Scan pin balance %-8s driver %s, core_clk after scan_clk: %s; %s; then %s" $name \
    [[$driver getInst] getName] [lead_text $before] [join $counts " and "] [lead_text [pin_lead $name]]]
}
if {!$partitions} {
  error "scan pin balance: no partition in the design"
}

# The chains stand on placed cells; they move at most 200 um to the nearest free sites, and the
# cells placed before stay where they are.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match scan_pin_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {200 200}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
write_db $input
