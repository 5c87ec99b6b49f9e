source flow/gse_engine/clock_root.tcl

# MUX OUTPUT BUFFERS
# The tree builder put the first buffer behind the rate mux's gating cell where that buffer's own
# loads lay, and the gate drove 231 fF to it at a 1.45 ns slew and took 1.18 ns at the slow
# corner (engine-route-04). Each buffer on a clock output of the rate and test muxes stands
# beside its driver, and drives the wire itself.
set mux_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {u_clocks.u_rate_mux.*} [$inst getName]] && ![string match {u_clocks.u_core_test_mux.*} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set box [$inst getBBox]
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm || ![string match clkbuf_* [[$load getInst] getName]]} continue
      [$load getInst] setLocation [$box xMax] [$box yMin]
      incr mux_buffers
    }
  }
}
puts "Mux output buffers: $mux_buffers moved beside their drivers"

# PARTITION CLOCK TRUNK
# Each partition's core clock pin leads a tree of 2.1 to 3.0 ns inside, so the pins must see the
# clock earlier than the top's registers. The tree builder left them 1.1 ns apart and up to 4.4 ns
# after the source. Each pin is driven instead by a chain of equal length from the root, with a
# buffer every CLOCK_TRUNK_STEP of Manhattan distance, the nearer chains padded at their ends.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set root_net [[[$block findInst u_clocks.u_core_test_mux.u_or] findITerm X] getNet]
set root_box [[$block findInst u_clocks.u_core_test_mux.u_or] getBBox]
set root_x [$root_box xMax]
set root_y [$root_box yMin]
set step [expr {int($::env(CLOCK_TRUNK_STEP) * 1000)}]

set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gse_reasm"} {
    lappend pins [$inst findITerm core_clk]
  }
}
set stages 0
foreach pin $pins {
  set box [$pin getBBox]
  set length [expr {abs([$box xMin] - $root_x) + abs([$box yMin] - $root_y)}]
  set stages [expr {max($stages, int(ceil(double($length) / $step)))}]
}

set trunk_buffers 0
proc trunk_buffer {block master from x y} {
  global trunk_buffers
  set buffer [odb::dbInst_create $block $master partition_clkbuf_$trunk_buffers]
  set net [odb::dbNet_create $block partition_clknet_$trunk_buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $from
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr trunk_buffers
  return $net
}

foreach pin $pins {
  set box [$pin getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {[$box yMin] - 20000}]
  set old [$pin getNet]
  # The path runs north from the root, then along the band under the partitions.
  set length [expr {abs($pin_x - $root_x) + abs($pin_y - $root_y)}]
  set own [expr {max(1, int(ceil(double($length) / $step)))}]
  # Each chain starts with a buffer beside the root, so that the test mux's gate drives four
  # inputs nearby and not four wires of a step each: with the first buffers a step away it drove
  # 0.33 pF at a 1.04 ns slew and took 1.0 ns (engine-route-01).
  set net [trunk_buffer $block $buffer_master $root_net $root_x $root_y]
  for {set index 1} {$index <= $stages} {incr index} {
    set travelled [expr {min($length, $index * $length / $own)}]
    set rise [expr {min($travelled, abs($pin_y - $root_y))}]
    set x [expr {$root_x + ($pin_x > $root_x ? 1 : -1) * ($travelled - $rise)}]
    set y [expr {$root_y + $rise}]
    set net [trunk_buffer $block $buffer_master $net $x $y]
  }
  $pin disconnect
  $pin connect $net
  # A leaf buffer left without loads goes.
  while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [$old getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old $upstream
  }
}
puts "Partition clock trunk: [expr {$stages + 1}] buffers a partition, $trunk_buffers in all"

# TRUNK BALANCE
# The nearer partitions' chains end in buffers at their pins and run shorter wires, so their pins
# saw the clock 0.26 to 0.32 ns before the far ones (engine-route-08), and the flat skew took that
# in. A pin earlier than the latest by more than half a padding buffer gets padding buffers at its
# chain's end.
estimate_parasitics -placement
set pad_delay [expr {$::env(CLOCK_PAD_DELAY) * 1e-9}]
# The arrivals are read at the pins once the timer has propagated the clocks through the new trunk.
::clock_arrival::latencies
set pin_times [dict create]
foreach pin $pins {
  dict set pin_times $pin [pin_arrival "[[$pin getInst] getName]/core_clk" core_fast slow]
}
set latest_pin [tcl::mathfunc::max {*}[dict values $pin_times]]
set pin_pads 0
foreach pin $pins {
  set count [expr {int(round(($latest_pin - [dict get $pin_times $pin]) / $pad_delay))}]
  if {$count <= 0} continue
  set net [$pin getNet]
  set box [[[$net getFirstOutput] getInst] getBBox]
  $pin disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $buffer_master partition_clkpad_$pin_pads]
    set next [odb::dbNet_create $block partition_clkpadnet_$pin_pads]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net $next
    incr pin_pads
  }
  $pin connect $net
  puts [format "Trunk balance: %s %.3f ns before the latest pin, %d buffers" [[$pin getInst] getName] \
    [expr {($latest_pin - [dict get $pin_times $pin]) * 1e9}] $count]
}
puts "Trunk balance: $pin_pads buffers"

# REGISTER ROOT
# The test mux's OR gate drives the partitions' trunks, and the top's own tree hangs behind one
# buffer beside it, so that the gate drives five inputs at hand: with the top's branches on it as
# well it drove nine loads (against a fanout limit of eight) at a 0.57 ns slew (engine-route-08).
set register_root [odb::dbInst_create $block $buffer_master clock_register_root]
set register_net [odb::dbNet_create $block clock_register_root_net]
$register_net setSigType CLOCK
set moved_loads 0
foreach iterm [loads $root_net] {
  if {[string match partition_clkbuf_* [[$iterm getInst] getName]]} continue
  $iterm disconnect
  $iterm connect $register_net
  incr moved_loads
}
[$register_root findITerm A] connect $root_net
[$register_root findITerm X] connect $register_net
$register_root setLocation $root_x $root_y
$register_root setPlacementStatus PLACED
set root_net $register_net
puts "Register root: $moved_loads loads of the top's tree behind one buffer"

# REGISTER TREE PADDING
# The top's registers are brought to the partitions' registers: each clock net of the top gets
# delay buffers at its driver for the time that its latest register lies before the target, and
# its branches then take only what remains. The target is the partitions' mean register arrival,
# from their pins' arrival and their views' clock tree paths.
set views [open $::env(PARTITION_TIMING)/gse_reasm_slow.lib]
set text [read $views]
close $views
regexp {pin\("core_clk"\)(.*?)pin\(} $text -> core_clk_text
set internal [lmap {-> type value} [regexp -all -inline {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $core_clk_text] { set value }]
set internal [expr {[tcl::mathop::+ {*}$internal] / [llength $internal] * 1e-9}]

estimate_parasitics -placement
proc arrivals_by_net {corner} {
  set found [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ne "core_fast"} continue
    dict for {pin corners} $pins {
      dict set found [get_full_name $pin] [dict get $corners $corner]
    }
  }
  return $found
}
set arrival [arrivals_by_net slow]
set pin_times [lmap pin $pins { pin_arrival "[[$pin getInst] getName]/core_clk" core_fast slow }]
set target [expr {[tcl::mathop::+ {*}$pin_times] / [llength $pin_times] + $internal}]
puts [format "Partition pins at %s ns, registers inside at %.3f ns" \
  [join [lmap time $pin_times { format %.3f [expr {$time * 1e9}] }] " "] [expr {$target * 1e9}]]

# Latest register arrival behind each clock net of the core tree, through buffers and gates.
proc latest_behind {net arrival} {
  set latest -1
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $arrival $name]} {
      set latest [expr {max($latest, [dict get $arrival $name])}]
    } elseif {[regexp {^sg13g2_(buf|inv|s?lgcp)_} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
      set latest [expr {max($latest, [latest_behind [output_net $inst] $arrival])}]
    }
  }
  return $latest
}

# LATE CLOCK GATES
# The tree builder takes a clock gate for a sink and reaches it when it reaches the registers, so
# everything behind a gate comes later by the gate's own tree. u_store.u_buffer_gate stands beside
# the root, yet its clock went 1.6 mm west and back and reached it at 6.89 ns, and the packet
# buffer's and crossbar's registers behind it came at 8.1 to 8.9 ns against the partitions'
# 6.73 ns (engine-route-04). A gate fed by the core tree through buffers alone, whose registers
# come more than 0.3 ns after the target, takes its clock from the root by a trunk of
# its own, and the padding below brings its registers back to the target.
proc gate_trunk_buffer {block master from x y} {
  global gate_trunk_buffers
  set buffer [odb::dbInst_create $block $master gate_clkbuf_$gate_trunk_buffers]
  set net [odb::dbNet_create $block gate_clknet_$gate_trunk_buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $from
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr gate_trunk_buffers
  return $net
}

proc fed_by_root {gate root_net} {
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL" && $net ne $root_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net eq $root_net}]
}

set gate_margin 0.3e-9
set late_gates {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]] || [string match u_clocks.* [$inst getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set latest [latest_behind $gated $arrival]
  if {$latest < $target + $gate_margin || ![fed_by_root $inst $root_net]} continue
  lappend late_gates [list $inst $latest]
}

set gate_trunk_buffers 0
foreach entry $late_gates {
  lassign $entry gate latest
  set clock [$gate findITerm CLK]
  set old [$clock getNet]
  set box [$gate getBBox]
  set gate_x [$box xMin]
  set gate_y [$box yMin]
  set length [expr {abs($gate_x - $root_x) + abs($gate_y - $root_y)}]
  set own [expr {max(1, int(ceil(double($length) / $step)))}]
  set net [gate_trunk_buffer $block $buffer_master $root_net $root_x $root_y]
  for {set index 1} {$index <= $own} {incr index} {
    set travelled [expr {$index * $length / $own}]
    set rise [expr {min($travelled, abs($gate_y - $root_y))}]
    set x [expr {$root_x + ($gate_x > $root_x ? 1 : -1) * ($travelled - $rise)}]
    set y [expr {$root_y + ($gate_y > $root_y ? 1 : -1) * $rise}]
    set net [gate_trunk_buffer $block $buffer_master $net $x $y]
  }
  $clock disconnect
  $clock connect $net
  drop_unloaded $old
  puts [format "Late gate %s: registers up to %.3f ns, now %d trunk buffers from the root" \
    [$gate getName] [expr {$latest * 1e9}] [expr {$own + 1}]]
}
puts "Late clock gates: [llength $late_gates], $gate_trunk_buffers trunk buffers"
if {[llength $late_gates]} {
  estimate_parasitics -placement
  set arrival [arrivals_by_net slow]
}

set delay_master [[ord::get_db] findMaster sg13g2_buf_16]
set buffer_delay [expr {$::env(CLOCK_PAD_DELAY) * 1e-9}]
set pads 0
proc pad_net {block master net count} {
  global pads
  set driver [$net getFirstOutput]
  set box [[$driver getInst] getBBox]
  set loads [loads $net]
  set from $net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master clock_pad_$pads]
    set to [odb::dbNet_create $block clock_padnet_$pads]
    $to setSigType CLOCK
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $to
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    set from $to
    incr pads
  }
  foreach iterm $loads {
    if {[string match partition_clkbuf_* [[$iterm getInst] getName]]} continue
    $iterm disconnect
    $iterm connect $from
  }
}

proc pad_tree {block master net arrival target delay shift} {
  set latest [latest_behind $net $arrival]
  if {$latest < 0} return
  set count [expr {int(floor(($target - $latest - $shift) / $delay))}]
  if {$count > 0} {
    pad_net $block $master $net $count
    set shift [expr {$shift + $count * $delay}]
  }
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[string match clock_pad_* [$inst getName]]} {
      # Walk to the end of a chain that was just added.
      while {[string match clock_pad_* [$inst getName]]} {
        set next [loads [output_net $inst]]
        if {[llength $next] != 1 || ![string match clock_pad_* [[[lindex $next 0] getInst] getName]]} break
        set inst [[lindex $next 0] getInst]
      }
      foreach child [loads [output_net $inst]] {
        set child_inst [$child getInst]
        if {[regexp {^sg13g2_(buf|inv|s?lgcp)_} [[$child_inst getMaster] getName]] && [output_net $child_inst] ne "NULL"} {
          pad_tree $block $master [output_net $child_inst] $arrival $target $delay $shift
        }
      }
    } elseif {[regexp {^sg13g2_(buf|inv|s?lgcp)_} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"
              && ![string match partition_clkbuf_* [$inst getName]]} {
      pad_tree $block $master [output_net $inst] $arrival $target $delay $shift
    }
  }
}
pad_tree $block $delay_master $root_net $arrival $target $buffer_delay 0.0
puts "Register tree padding: $pads buffers"
estimate_parasitics -placement

# LEGALIZATION
# The padding buffers stand at their nets' drivers, and with every cell's one-site padding the
# legalizer found no site within its default reach (500 sites, 100 rows) for five of them in the
# first build with the corner capacitance factors. Here they may move up to 1 mm; the stage then
# legalizes again with the same padding.
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {1000 1000}
