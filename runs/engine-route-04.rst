engine-route-04: the top placed at a density of 0.64
=====================================================

The top in the clean clone's build (``make engine-final``, scripts of 568901c, RTL of d33ef65,
partition of reasm-route-05), from global placement on. Against engine-route-03 the placer's
density is 0.64 instead of 0.72, and Metal3 keeps 0.3 of its room at global route instead of
0.15. Every stage ran with 12 threads.

Figures
-------

=============================  ======================  ======================
figure                         engine-route-03         engine-route-04
=============================  ======================  ======================
placement setup (ns)           -0.36                   -0.07
growth in timing-driven place  18.4%                   18.1%
setup after the tree (ns)      -1.65                   -0.40 (TNS -6.6)
padding buffers                541                     394
hold buffers, func_w           1,539                   3,108
shift pass, before and after   -0.78 to +0.08 ns, 805  -2.18 to +0.08 ns, 711
global route overflow          0 (Metal3 at 0.15)      0 (Metal3 at 0.3)
wirelength at global route     7,987,420 um            7,073,863 um
setup at global route (ns)     -4.02 (TNS -894.8)      -0.308 (TNS -13.1)
hold at global route (ns)      -0.27                   +0.049
antenna nets left              7                       0
=============================  ======================  ======================

At global route the core tree reaches its registers at 6.25 ns mean and 7.23 ns most (slow
corner), the APB tree at 2.62 ns mean. The worst setup endpoint after repair is
``u_reencap.join_valid_q``; the counters' paths (-3.74 ns before repair) were mended by sizing
and buffering on the shorter wires.

The scan clock balance put 3 delay cells on the APB side and on each partition's ``scan_clk``
pin; the pins end 0.01 to 0.18 ns ahead of their ``core_clk`` pins at the slow corner. The
shift-mode hold pass still started at -2.18 ns (TNS -73.2 ns over 1,019 endpoints), worst at
the scan input of ``u_store.u_pktbuf.link_q[650]``: these are shift paths between the top's own
registers, whose clock after the tree spread from 7.42 ns (mean) to 8.91 ns (most) at the slow
corner.

Detailed route and ECO
----------------------

The detailed router reached no violation after its eighth pass (32,978, 7,881, 6,727, 98, 6, 2,
2, 0), and the antenna round (928 violations at first) came back to none in five passes, with
no antenna violation left. The ECO's functional session read -0.623 ns on the extracted
parasitics (914 endpoints), repaired to +0.143 ns with 244 cells resized and 52 buffers for
capacitance, and 19 hold buffers. Its shift session read hold -0.22 ns and added 114 buffers
(+0.08 ns). Every net was routed again, with no violation after six passes and none after the
antenna round. The flow's own extraction of the final database reads setup -0.167 ns (TNS
-3.63 ns) and hold +0.010 ns at the slow corner; the core tree reaches its registers at 7.47 ns
mean and 8.77 ns most there.

``engine-route-04_final.png`` shows the final top: the partitions' abstracts along the north
edge, the top's logic in the band and the banks on the south edge.

Sign-off in parts
-----------------

``signoff run`` judged the top in four runs of their own, started as the GDS appeared, from the
clean clone at 568901c with its tree: engine04-quick (design, size, placement, structure,
antenna, grid, macros, parasitics, electrical, corners, slack, clocks, constrained, exceptions,
sdc, routing), engine04-lvs, engine04-equiv and engine04-ir. Each run failed one item beside
its checks where the open-items list still named an engine-route-01 miss that is gone (antenna,
equivalence, LVS, IR drop); those rows are removed.

======================================  ==========================================================
check                                   result
======================================  ==========================================================
design, size, placement, structure,     pass (structure 7 of 7, with the router links' reserved
grid, parasitics, corners, routing      bits listed)
antenna                                 pass, no violation on the routed wires
equiv                                   pass, the final netlist proved equal to the synthesized one
lvs                                     pass (the partition and the SRAMs as black boxes)
ir                                      pass, VSS 0.131% (1.57 mV at clock_pad_36), VDD 0.104%
constrained, exceptions, sdc            pass
slack                                   func_w setup -0.910 ns at the slow corner,
                                        ``rtr_desc_ready`` to
                                        ``u_store.u_router_if.rtr_desc_data[24]``, 197 of 21,391
                                        endpoints, -50.24 ns in all; output hold -0.046 ns (fast,
                                        func_w and func_n) and -0.150 ns (fast, shift,
                                        ``scan_out[19]``)
electrical                              12 pins over slew at the slow corner, worst the antenna
                                        diode ``partition_diode_914`` at 5.487 ns against 2.507 ns;
                                        ``u_core_test_mux.enable1_q`` drives 361.8 fF in shift
clocks                                  port registers 0.777 ns from the mean (0.5 ns allowed);
                                        750.7 ps clock slew at the mux flops (150 ps allowed)
macros                                  6 differences from the LEF that the layout was made with,
                                        in the obstructions on Metal1 to Metal5 and one more
======================================  ==========================================================

Against engine-route-01 (sign-off on the old layout): setup -0.998 to -0.910 ns, shift hold
-0.732 ns to met on registers (output hold -0.150 ns at ``scan_out[19]``), antenna, equivalence,
IR drop (VSS 1.96% to 0.131%) and LVS from failing to passing. DRC was started and had not
finished when this record was written; power, the gate-level bench, the RTL comparison,
crossings, levels and record were not run.

The top's database holds two masters named ``gse_reasm``: the placed abstract's (library
``gse_reasm``, read at the floorplan, obstructions from x = 10.08 to 1,202.88 um) and the routed
abstract's (library ``gse_reasm_routed``, 6.575 to 1,206.385 um). Every partition instance uses
the routed one, so the top was routed against the routed obstructions. The differences that the
macros check reports match the placed master; which master it reads has not been established.

Own checks
----------

The own sign-off scripts ran on the clean clone's build (engine-route-04 on reasm-route-05):

* Targets: pass (utilization after routing 67.9% in the partition and 72.1% in the top's own
  area).
* Flat timing, every mode and corner: func_w setup -0.389 ns at the slow corner (88 endpoints,
  -8.685 ns in all), all inside the partitions at the partition's own miss; every path across a
  partition edge meets, the worst by +1.052 ns. Hold meets everywhere (+0.005 ns worst), and in
  shift at every corner, where engine-route-01 read -3.000 ns before the scan clock balance.
* Flat clock tree, func_w: insertion 8.765 ns (slow), 5.589 ns (typical), 3.749 ns (fast)
  against 5.1 ns; skew 2.530, 1.717 and 1.205 ns against 0.6 ns. The top's own registers spread
  from 6.235 to 8.765 ns at the slow corner (earliest ``u_reencap.gate_enable_q``), while each
  partition spreads 0.605 ns. On engine-route-01 the slow corner read 7.389 ns and 1.141 ns.
  func_n reads 7.972, 5.164 and 3.549 ns with the same skews; the shift sessions had not
  finished when this record was written.
* Four-state check on the final netlists: pass, 1,200 samples over 5 us after reset.
* Scan shift simulation on the final databases: all 20 chains intact, 3,409 shift cycles.

Next
----

* The top's tree: after the tree its latest register stood 1.50 ns behind the mean at the slow
  corner (8.914 against 7.418 ns), against 0.58 ns on engine-route-02's tree (7.522 against
  6.941 ns); the padding and the tree's own balance need to be read register group by register
  group.
* The input-port path from ``rtr_desc_ready`` (-0.910 ns) and the output hold at
  ``rtr_desc_data`` and ``scan_out[19]``.
* The slew at the antenna diodes on partition pins, and at the rate and test muxes' flops.
* Both levels again from synthesis with the counters' change (462141d).
