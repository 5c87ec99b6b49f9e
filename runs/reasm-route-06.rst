reasm-route-06: the partition with the ECO timing its own nets
==============================================================

The partition built by ``make -j2 signoff`` in a clean clone at 414970b (RTL of d33ef65 for the
partition), from synthesis on, with every stage at 7 threads. Against reasm-route-05 the ECO's
repair estimates the nets that it changes or adds before it reads the extraction over the rest,
and the abstracts block every layer over the whole outline. The same partition was built again
in a second clean clone at d045fec for engine-route-06: every database from synthesis to the ECO,
the netlist, the DEF and the views are identical, and the GDS and SPEF differ only in their dates.
``signoff run`` judged the first build, and its figures hold for both.

Flow figures
------------

* Tree: core clock at the slow corner 2.541 to 2.907 ns (mean 2.745 ns) over 7,150 registers;
  four buffers came off the delay chains, and the register branch still sits behind 22 delay
  buffers. 529 hold buffers after the functional repair, 181 in the shift pass.
* Global route: setup -2.448 ns at first on the global routes, repaired to +0.069 ns (slow) with
  hold +0.040 ns; 397 antenna diodes.
* Detailed route: no violation.
* ECO: the repair started at -0.484 ns on ``u_egress.link_query_cell[5]`` and ended at
  +0.002 ns with 21 buffers and 31 cells resized; 86 hold buffers in the shift session; routed
  again with no violation.
* Final, flow's extraction: setup -0.079 ns (one endpoint) and hold +0.106 ns at the slow
  corner; +2.118 ns and +0.055 ns at the fast one.

On reasm-route-05 the repair read +0.401 ns on the same path, since its new nets had no wires
(EST-0027), and sign-off read -0.389 ns. Here the repair's own figure and sign-off's are 0.08 ns
apart, the wires of the new buffers after detailed routing.

Sign-off
--------

Passed (25): design, size, structure, placement, antenna, crossings, equivalence, LVS,
parasitics, corners, routing, coverage, grid, power (43.17 mW), exceptions, clocks, constrained,
sdc, bench, macros, IR drop (VDD 0.04%, VSS 0.03%), RTL comparison, gate-level bench, DRC and
mutants (27 of 30, and 15 of 20 in control logic). Open:

======================================  ==========================================================
check                                   result
======================================  ==========================================================
slack                                   func_w setup -0.0786 ns at the slow corner, one endpoint of
                                        17,541: ``u_egress.link_query_cell[1]`` to
                                        ``u_egress.link_query_cell[5]``; every other mode and
                                        corner meets
electrical                              5 SRAM data inputs over their 0.595 ns slew limit at the
                                        slow corner in every mode, worst
                                        ``u_buffer.g_bank[1].u_bank.u_macro/A_DIN[11]`` at
                                        0.656 ns
record                                  setup -0.0786 against the recorded -0.389 ns, and 18,012
                                        excepted endpoints against 18,010; a run of slack,
                                        exceptions and constrained with ``--record``
                                        (reasm-record-06) renewed those figures in
                                        runs/signoff.csv
======================================  ==========================================================

Against reasm-route-05: setup from -0.389 to -0.0786 ns, the worst SRAM input slew from 0.705
to 0.656 ns, power from 43.35 to 43.17 mW.

The last setup path starts at an ``sg13g2_sdfrbpq_1`` that drives 128 fF through weak
``o21ai_1`` and ``nand3_1`` cells on long wires, and the ECO's repair cannot take it past
+0.002 ns on its own estimates. This is the third routed partition that misses setup on the
egress cell index (reasm-route-04, -05 and -06); the next step is the register's fanout in the
RTL, for which the freeze asks a reason such as this record.
