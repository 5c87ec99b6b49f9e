# CLOCK ROOT
# The rate mux and the core test mux lead every core register, and placement spread their cells
# over a millimetre. Their weak gating cells then drove the wires between them, and the two muxes
# took 3.9 ns at the slow corner. They are gathered in the middle of the top's logic band, below
# the partitions' clock pins, where the tree's root belongs.
set block [ord::get_db_block]
set core [$block getCoreArea]
set partition_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gse_reasm"} {
    set partition_bottom [expr {min($partition_bottom, [[$inst getBBox] yMin])}]
  }
}
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y [expr {([$core yMin] + $partition_bottom) / 2}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match {u_clocks.u_rate_mux.*} [$inst getName]] && ![string match {u_clocks.u_core_test_mux.*} [$inst getName]]} continue
  $inst setLocation $root_x $root_y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "Clock root: $moved cells of the rate and test muxes at [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}] um"

# The muxes' falling-edge flops take their side's clock through an inverter, and each side has a
# reset synchronizer on the same clock. On engine-route-04 those inverters and synchronizers lay
# 0.7 to 1.4 mm from the gathered muxes, and the muxes' flops saw a 750 ps clock slew at the
# typical corner (at most 150). They join the root too.
set gathered [lmap inst [$block getInsts] {
  if {![string match {u_clocks.u_rate_mux.*} [$inst getName]] && ![string match {u_clocks.u_core_test_mux.*} [$inst getName]]} continue
  set inst
}]
set joined {}
proc join_root {inst} {
  global joined root_x root_y
  if {[lsearch -exact $joined $inst] >= 0} return
  $inst setLocation $root_x $root_y
  $inst setPlacementStatus PLACED
  lappend joined $inst
}
proc clock_inverter {flop} {
  set clock [$flop findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return NULL }
  set driver [[$clock getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} { return NULL }
  return [$driver getInst]
}
foreach inst $gathered {
  set inverter [clock_inverter $inst]
  if {$inverter ne "NULL"} {
    join_root $inverter
  }
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
  set driver [[$reset getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || ![regexp {^(u_clocks\.u_[a-z_]*rst_sync)\.stage2_q} [[$driver getInst] getName] -> sync]} continue
  foreach stage [$block getInsts] {
    if {![string match "${sync}.stage*" [$stage getName]]} continue
    join_root $stage
    set inverter [clock_inverter $stage]
    if {$inverter ne "NULL"} {
      join_root $inverter
    }
  }
}
puts "Clock root: [llength $joined] clock inverters and synchronizer flops of the muxes joined them"
detailed_placement
