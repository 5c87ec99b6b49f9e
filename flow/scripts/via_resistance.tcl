# The kit's via resistances, which sign-off extracts with. The platform's RC settings give a tenth
# of them, and the flow then read setup 0.56 ns better than sign-off on long buffered nets.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  if {$layer ne "Cont"} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}

# Sourced after the platform's RC settings, which hold for every corner: each corner's
# capacitance factor goes back on top of them.
apply_corner_rc
