# CLOCK MUX FLOPS
# The tree builder balances a clock mux's own flops with the registers behind the mux, so that at
# the top they saw the clock 6 ns after the gates that they enable, and the enables missed the
# gates' setup by 4.3 ns, and the reset synchronizers of the muxes' sides missed recovery by
# 1.2 ns. Each flop, or the inverter ahead of a falling-edge flop, and the flops of the reset
# synchronizer that drives it take their side's clock from the net of that side's gate. Buffers
# left without loads go. A falling-edge flop keeps its inverter: the pin that moves is the
# inverter's input, found through the tree's buffers, and every moved flop is checked to see the
# same number of inversions from its clock's root as before. Without that, the tree's buffer
# between the inverter and the flop hid the inverter, and two enable flops of the core test mux
# moved to the rising edge (the top's equivalence check on engine-route-01).

# Inversions between a clock pin and the first driver that is neither a buffer nor an inverter.
proc clock_parity {pin} {
  set parity 0
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set parity [expr {1 - $parity}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $parity
}

# The pin that takes the gate's clock: the input of the first inverter above the clock pin, through
# buffers only, or else the clock pin itself.
proc clock_entry {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      return [$inst findITerm A]
    }
    if {![string match sg13g2_buf_* $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return $pin
}

proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} return
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc tie_clock_mux_flops {} {
  set block [ord::get_db_block]
  set moved 0
  foreach gate [$block getInsts] {
    if {![regexp {^(.*_mux)\.u_gate([01])$} [$gate getName] -> mux side] || [[$gate getMaster] getName] ne "sg13g2_lgcp_1"} continue
    set clock [[$gate findITerm CLK] getNet]
    foreach flop [$block getInsts] {
      if {![regexp "^[string map {. \\.} $mux]\\.(stage|synced|enable)${side}_q" [$flop getName]]} continue
      set clock_pin [$flop findITerm CLK]
      set before [clock_parity $clock_pin]
      set pin [clock_entry $clock_pin]
      set old [$pin getNet]
      if {$old ne $clock} {
        $pin disconnect
        $pin connect $clock
        drop_unloaded $old
        incr moved
      }
      if {[clock_parity $clock_pin] != $before} {
        error "[$flop getName] would change its clock edge"
      }
      # The reset synchronizer of this side goes with its flops.
      set reset [[$flop findITerm RESET_B] getNet]
      set driver [$reset getFirstOutput]
      while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set driver [[[$driver getInst] findITerm A] getNet]
        set driver [$driver getFirstOutput]
      }
      if {$driver eq "NULL" || ![regexp {^(.*)\.stage2_q} [[$driver getInst] getName] -> sync]} continue
      foreach stage [$block getInsts] {
        if {![string match "${sync}.stage*" [$stage getName]]} continue
        set stage_pin [$stage findITerm CLK]
        if {$stage_pin eq "NULL"} continue
        set before [clock_parity $stage_pin]
        set pin [clock_entry $stage_pin]
        if {[$pin getNet] eq $clock} continue
        set old [$pin getNet]
        $pin disconnect
        $pin connect $clock
        drop_unloaded $old
        incr moved
        if {[clock_parity $stage_pin] != $before} {
          error "[$stage getName] would change its clock edge"
        }
      }
    }
  }
  puts "Clock mux flops: $moved clock pins moved to their gate's clock"
}
