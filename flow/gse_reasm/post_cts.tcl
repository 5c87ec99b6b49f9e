# ENTRY GATE AT THE PIN
# The partition's gated tree starts at the entry gate in the middle of the core, 950 um north of
# the core_clk pin, and the tree builder put two buffers beside the gate on the way from the pin.
# They took 0.37 ns at the slow corner of the 5.1 ns insertion limit (flat clock tree check on
# engine-route-08). The gate takes its clock from the pin's net, the buffers go, and the delay
# chain that balances the ungated registers against the gated tree is trimmed again.
set block [ord::get_db_block]
set gate [$block findInst u_entry_gate.u_cell]
if {$gate eq "NULL"} {
  error "no entry gate u_entry_gate.u_cell"
}
set port_net [[$block findBTerm core_clk] getNet]
set leaf [[$gate findITerm CLK] getNet]
set net $leaf
set hops 0
while {$net ne $port_net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    error "the entry gate's clock [$leaf getName] does not come from core_clk through buffers"
  }
  set net [[[$driver getInst] findITerm A] getNet]
  incr hops
}
if {$hops > 0} {
  set gate_pin [$gate findITerm CLK]
  $gate_pin disconnect
  $gate_pin connect $port_net
  drop_unloaded $leaf
}
puts "Entry gate: moved $hops buffers up to core_clk"
trim_delay_chains slow
