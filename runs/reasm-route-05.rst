reasm-route-05: the partition from a clean checkout, with sign-off's corner capacitance
=========================================================================================

The partition built by ``make -j2 signoff`` in a clean clone (build tree ``build`` of that clone,
RTL of d33ef65): synthesis to placement from the scripts of 7738da1, the tree to detailed route
from the same scripts, the ECO stage again from those of 211f437 after its trial (eco-trial-01),
then fill, GDS and views. Every stage's stamp, evaluated again in the clean clone at dfb073d,
is unchanged, so the partition is what that commit builds. New against reasm-route-04: the corner capacitance factors (1.12 slow, 0.88 fast) in
every estimate and extraction, no size-1 buffer in repairs, and the ECO in two sessions with the
shift mode's hold repair. ``signoff run`` judged it twice, the second time with ``--record``.

Flow figures
------------

* Tree: core clock at the slow corner 2.52 to 2.89 ns (mean 2.72 ns) over 7,150 registers,
  carrier clock 0.35 to 2.27 ns; 529 hold buffers after the functional repair, then 181 in the
  shift-mode pass. Four buffers came off the delay chains; the register branch still sits
  behind a chain of 22 delay buffers (2.5 ns), which balances it with the gated branches.
* Global route: at first setup -2.45 ns on the global routes' parasitics, repaired to +0.069 ns
  (slow) with hold +0.040 ns; 397 antenna diodes.
* Detailed route: no violation, 33 more diodes.
* ECO, first session: extracted setup -0.35 ns and hold +0.04 ns; 17 buffers for slew and
  fanout, 90 cells resized, repaired to +0.401 ns within the 0.5 ns margin. Second session:
  shift hold -0.10 ns, 110 hold buffers, +0.08 ns. Routed again with no violation.
* Final, flow's extraction: setup -0.389 ns (one endpoint) and hold +0.054 ns at the slow
  corner; +2.095 ns and +0.064 ns at the fast one.

Sign-off
--------

Passed (25): design, size, structure, equivalence, RTL comparison, crossings, bench, gate-level
bench on the final netlist, coverage, mutants, placement, macros, grid, routing, antenna, LVS,
DRC, power (43.35 mW on workload_w at the typical corner), IR drop, parasitics, corners, clocks,
constrained, exceptions, sdc. Open:

======================================  ==========================================================
check                                   result
======================================  ==========================================================
slack                                   func_w setup -0.389 ns at the slow corner, one endpoint of
                                        17,541: ``u_egress.link_query_cell[1]`` to
                                        ``u_egress.link_query_cell[5]``; every other mode and
                                        corner meets, shift hold included
electrical                              5 SRAM data inputs over their 0.595 ns slew limit at the
                                        slow corner, worst ``u_buffer.g_bank[1].u_bank.u_macro/
                                        A_DIN[21]`` at 0.705 ns
record                                  the first run's figures against reasm-route-04's record
                                        (setup -0.389 against -1.119 ns); the second run, with
                                        ``--record`` (SIGNOFF OPEN: slack and electrical), wrote
                                        runs/signoff.csv
======================================  ==========================================================

Against reasm-route-04: setup from -1.119 to -0.389 ns (69 endpoints to one), shift hold from
-0.204 ns to met, SRAM inputs over slew from 7 to 5. Standard-cell area 1,044,400 um2 against
1,021,600.

Next: the last setup path (an egress cell index register through its fanout), the SRAM data
inputs' slew in the ECO's electrical repair, and a shallower clock tree inside the partition,
which the top's clock needs (engine-route-02).
