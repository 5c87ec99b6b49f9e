# ROUTED CLOCK BALANCE
# Sourced by eco.tcl on the routed database's extraction, ahead of the repair. The tree stage
# balances the top's registers and the partitions' clock pins on placement estimates, and padding
# brings each branch's latest register to the partitions' mean. Routed, the flat clock tree check
# read the top's registers at 3.743 to 4.591 ns at the slow corner beside the partitions' 4.032 to
# 4.649 ns (engine-route-10): 1,918 top registers on 384 leaf nets came before 4.05 ns, each leaf
# within a few ps of itself, and u_reasm1 and u_reasm2 saw the clock 0.13 ns after the other two.
# Skew was 0.906 ns against 0.6 ns. The top's mean also lay 0.1 ns before the mean of all core
# registers, which sign-off takes for the port budgets' reference: the flow timed the input
# mod_tready at -0.040 ns and sign-off at -0.275 ns.
#
# Here, on routed figures at the slow corner: the earlier partition pins get padding buffers to the
# latest pin; the partitions' registers then span the pins' arrivals plus the views' shortest and
# longest clock tree paths; and each branch of the top's tree whose earliest register comes before
# that span's end less CLOCK_BALANCE_SKEW gets padding buffers at its driver, enough to bring that
# register to the span's end less CLOCK_BALANCE_SKEW or after it, as many as keep its latest
# register within the span's start plus CLOCK_BALANCE_SKEW. Rounded to the nearest whole buffer,
# as before, each branch could stay up to half a buffer (0.053 ns) early: on engine-route-17, 789
# top registers stayed before the span's end less 0.5 ns, and the flat clock tree check read the
# earliest, u_reencap.evt_reencap[1], at 3.942 ns and the skew at 0.608 ns against 0.6 ns.
#
# A partition's scan_clk pin takes the same padding as its core_clk pin. The tree stage balances
# the scan_clk pins against the core_clk pins for the shift mode (shift_balance.tcl), and padding
# the core_clk pin alone put u_reasm0's core side one buffer after its carrier side: flat shift
# timing read -0.027 ns of hold inside u_reasm0 on engine-route-16, where u_reasm1 and u_reasm2,
# which took no padding, had +0.091 ns.

proc balance_pad {block master net count prefix {net_loads ""}} {
  global balance_pads
  set driver [$net getFirstOutput]
  set box [[$driver getInst] getBBox]
  if {$net_loads eq ""} {
    set net_loads [loads $net]
  }
  set from $net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${prefix}_$balance_pads]
    set to [odb::dbNet_create $block ${prefix}net_$balance_pads]
    $to setSigType CLOCK
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $to
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    set from $to
    incr balance_pads
  }
  foreach iterm $net_loads {
    $iterm disconnect
    $iterm connect $from
  }
  return $from
}

# Earliest and latest register arrival behind a clock net, through buffers, inverters and gates.
proc span_behind {net arrival} {
  set earliest 1
  set latest -1
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $arrival $name]} {
      set time [dict get $arrival $name]
      set earliest [expr {min($earliest, $time)}]
      set latest [expr {max($latest, $time)}]
    } elseif {[regexp {^sg13g2_(buf|inv|s?lgcp)_} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
      lassign [span_behind [output_net $inst] $arrival] low high
      if {$high < 0} continue
      set earliest [expr {min($earliest, $low)}]
      set latest [expr {max($latest, $high)}]
    }
  }
  return [list $earliest $latest]
}

proc balance_tree {block master net arrival low high delay shift} {
  lassign [span_behind $net $arrival] earliest latest
  if {$latest < 0} return
  set wanted [expr {int(ceil(($low - $earliest - $shift) / $delay - 1e-6))}]
  set room [expr {int(floor(($high - $latest - $shift) / $delay))}]
  set count [expr {min($wanted, $room)}]
  if {$count > 0} {
    set net [balance_pad $block $master $net $count clock_balance]
    set shift [expr {$shift + $count * $delay}]
  }
  # Registers on the net itself that still come before the span's end less CLOCK_BALANCE_SKEW,
  # because the net also feeds later branches, take a chain of their own.
  set early {}
  set own_chain ""
  set early_low 1
  set early_high -1
  set net_loads [loads $net]
  foreach iterm $net_loads {
    set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![dict exists $arrival $name]} continue
    set time [dict get $arrival $name]
    if {$time + $shift >= $low} continue
    lappend early $iterm
    set early_low [expr {min($early_low, $time)}]
    set early_high [expr {max($early_high, $time)}]
  }
  if {[llength $early] > 0 && [llength $early] < [llength $net_loads]} {
    set wanted [expr {int(ceil(($low - $early_low - $shift) / $delay - 1e-6))}]
    set room [expr {int(floor(($high - $early_high - $shift) / $delay))}]
    set count [expr {min($wanted, $room)}]
    if {$count > 0} {
      global balance_pads
      # The new chain's registers are not balanced again below.
      set own_chain clock_balance_$balance_pads
      balance_pad $block $master $net $count clock_balance $early
      puts [format "Clock balance: %d registers on %s take %d buffers of their own" [llength $early] [$net getName] $count]
    }
  }
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[$inst getName] eq $own_chain} continue
    if {[regexp {^sg13g2_(buf|inv|s?lgcp)_} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
      balance_tree $block $master [output_net $inst] $arrival $low $high $delay $shift
    }
  }
}

proc top_arrivals {corner} {
  set found [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ne "core_fast"} continue
    dict for {pin corners} $pins {
      dict set found [get_full_name $pin] [dict get $corners $corner]
    }
  }
  return $found
}

# The core registers alone: the rate and test muxes' own flops sit ahead of the tree.
proc report_top_span {arrival label low high} {
  set values {}
  dict for {name time} $arrival {
    if {[string match u_clocks.* $name]} continue
    lappend values $time
  }
  set early [llength [lmap time $values { if {$time >= $low} continue; set time }]]
  set late [llength [lmap time $values { if {$time <= $high} continue; set time }]]
  puts [format "Clock balance %s: top registers %.3f to %.3f ns, mean %.3f ns, %d before %.3f ns, %d after %.3f ns" \
    $label [expr {[tcl::mathfunc::min {*}$values] * 1e9}] [expr {[tcl::mathfunc::max {*}$values] * 1e9}] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e9}] $early [expr {$low * 1e9}] $late [expr {$high * 1e9}]]
}

set balance_pads 0
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_16]
set delay [expr {$::env(CLOCK_PAD_DELAY) * 1e-9}]
set goal [expr {$::env(CLOCK_BALANCE_SKEW) * 1e-9}]

# The partitions' shortest and longest clock tree paths to their registers, rising, at the slow
# corner, from their timing view.
set views [open $::env(PARTITION_TIMING)/gse_reasm_slow.lib]
set text [read $views]
close $views
if {![regexp {pin\("core_clk"\)(.*?)pin\(} $text -> core_clk_text]
    || ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $core_clk_text -> internal_min]
    || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $core_clk_text -> internal_max]} {
  error "no clock tree paths for core_clk in the partition's slow view"
}
set internal_min [expr {$internal_min * 1e-9}]
set internal_max [expr {$internal_max * 1e-9}]

# PARTITION PINS
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gse_reasm"} {
    lappend pins [$inst findITerm core_clk]
  }
}
::clock_arrival::latencies
set pin_times [dict create]
foreach pin $pins {
  dict set pin_times $pin [pin_arrival "[[$pin getInst] getName]/core_clk" core_fast slow]
}
set latest_pin [tcl::mathfunc::max {*}[dict values $pin_times]]
foreach pin $pins {
  set count [expr {int(round(($latest_pin - [dict get $pin_times $pin]) / $delay))}]
  puts [format "Clock balance: %s/core_clk at %.3f ns, %d buffers" [[$pin getInst] getName] \
    [expr {[dict get $pin_times $pin] * 1e9}] $count]
  if {$count <= 0} continue
  # Each chain starts at the pin's own driver (for core_clk the trunk's last buffer beside the pin,
  # for scan_clk the shift balance's last cell), and only the pin moves behind it.
  foreach clock_pin [list $pin [[$pin getInst] findITerm scan_clk]] {
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      error "clock balance: [[$pin getInst] getName] has no connected scan_clk pin"
    }
    set net [$clock_pin getNet]
    set box [[[$net getFirstOutput] getInst] getBBox]
    $clock_pin disconnect
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $master clock_balance_$balance_pads]
      set next [odb::dbNet_create $block clock_balancenet_$balance_pads]
      $next setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $next
      $buffer setLocation [$box xMax] [$box yMin]
      $buffer setPlacementStatus PLACED
      set net $next
      incr balance_pads
    }
    $clock_pin connect $net
  }
}
set partition_pads $balance_pads
estimate_parasitics -placement
read_corner_spef $spef

# TOP REGISTERS
set arrival [top_arrivals slow]
set pin_values {}
foreach pin $pins {
  lappend pin_values [pin_arrival "[[$pin getInst] getName]/core_clk" core_fast slow]
}
set span_low [expr {[tcl::mathfunc::min {*}$pin_values] + $internal_min}]
set span_high [expr {[tcl::mathfunc::max {*}$pin_values] + $internal_max}]
set low [expr {$span_high - $goal}]
set high [expr {$span_low + $goal}]
puts [format "Clock balance: partition registers %.3f to %.3f ns, top registers wanted from %.3f to %.3f ns" \
  [expr {$span_low * 1e9}] [expr {$span_high * 1e9}] [expr {$low * 1e9}] [expr {$high * 1e9}]]
report_top_span $arrival before $low $high
set root [[[$block findInst clock_register_root] findITerm X] getNet]
balance_tree $block $master $root $arrival $low $high $delay 0.0
puts "Clock balance: $partition_pads buffers at partition pins, [expr {$balance_pads - $partition_pads}] in the top's tree"
estimate_parasitics -placement
read_corner_spef $spef
report_top_span [top_arrivals slow] after $low $high
