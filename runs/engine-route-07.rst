engine-route-07: the top routed with the fetch decision registered
==================================================================

The top in a clean clone's build of ``make -j2 engine-final`` at 5d5ff2e (RTL of 2f30508), with
7 threads a stage, on the partition of reasm-route-06, which the same tree built again: its
global route (+0.069 ns) and final figures (setup -0.079 ns, hold +0.106 ns at the slow corner)
are reasm-route-06's.

Placement
---------

The first build at 2f30508 stopped in detailed placement (DPL-0036): 8 buffers that the
electrical repair had put over the partitions found no row within reach. Global placement had
spread 497 cells into the four rows between the partitions' north edge and the core's, the
link table's registers among them, and scan stitching by location joined them to registers in
the band 1.9 mm south. That run's repair had read -1.848 ns on ``walk_page_q[2]`` beforehand.
bca7a3a keeps global placement out of those rows by a soft blockage, so that only the port and
repair buffers go there.

Placed again, setup repair without buffering stopped at -1.479 ns: paths from
``u_reencap.cut_state_q[1]`` zigzag over 2 mm of the band (nets of 0.14 to 0.21 pF). The
re-encapsulator's registers spread over the whole band in this run and in d045fec's alike (its
datapath by the first bank, its control by the beam queues), so the spread alone is not the
cause. Three repairs were tried on this run's global placement:

=================================================  ==========  ==========  ======================
setup repair                                       WNS (ns)    TNS (ns)    chains of 4 or more
=================================================  ==========  ==========  ======================
without buffering (d045fec's setting)              -1.479      -31.1       3 (port buffers)
moves unbuffer, sizeup, swap, clone, split         -1.479      -31.1       3
with buffering                                     -0.010      -0.015      6, longest 40
with buffering, chains removed, again without      -0.016      -0.016      3 (port buffers)
=================================================  ==========  ==========  ======================

5d5ff2e takes the last for the top (``flow/gse_engine/place.tcl``): 56 rebuffer cells in chains
of 6, 13 and 40 came out. The partition's placement is unchanged.

Tree
----

Partition pins at 3.029, 2.766, 2.785 and 3.060 ns at the slow corner, target for the top's
registers 5.418 ns; three late gates took trunks of their own (``u_reencap.u_gate`` 2 buffers,
``u_reencap.u_stage_gate`` 3, ``u_store.u_buffer_gate`` 2) and 844 padding buffers followed.
The core clock reached the top's 9,895 registers at 5.459 ns mean and 5.688 ns most on
placement estimates. Setup repair went from -0.750 ns to -0.140 ns against its 0.2 ns margin,
and the stage ended at -0.06 ns (TNS -0.10 ns) after 1,276 hold buffers.

Global route
------------

No overflow (Metal2 53%, Metal3 56%, Metal5 34%), 7,145,884 um of wire, 4 antenna diodes.

.. code-block:: text

   func_w at global route, parasitics from the global routes, clocks propagated
   slow  setup WNS   -0.176 ns  TNS    -0.176 ns  hold WNS   -0.192 ns
   fast  setup WNS    2.571 ns  TNS     0.000 ns  hold WNS   -0.172 ns

The setup path runs from ``u_reencap.room_q[1]`` to a re-encapsulator register. The core clock
at the top's registers read 5.254 ns mean and 5.745 ns most on the global routes, against
5.459 and 5.688 ns on placement estimates.

Detailed route and ECO
----------------------

Detailed routing ended with no violation after its seventh pass; 40 antenna faults after it
were repaired and routed again clean. On the first extraction the ECO read setup -0.35 ns
(``u_store.u_pktbuf.walk_page_q[5]``), TNS -1.52 ns, and hold -0.17 ns; its repair resized 85
cells and ended at +0.002 ns, 17 endpoints still inside its margin of 0.5 ns, and hold repair
added 19 buffers to reach +0.031 ns. Routed again, the flow's own extraction read:

.. code-block:: text

   func_w routed, parasitics extracted, clocks propagated
   slow  setup WNS    0.060 ns  TNS     0.000 ns  hold WNS    0.005 ns
   fast  setup WNS    2.568 ns  TNS     0.000 ns  hold WNS   -0.061 ns

The fast-corner hold miss is on four data inputs of the fourth packet-buffer bank, whose
capture clock moved when the ECO routed every net again.

Sign-off
--------

``signoff run`` judged the partition and then the top, each in a whole run of its own, with 5
and 7 threads (about 80 minutes each). The partition's run is reasm-route-06's figure for
figure (setup -0.0786 ns, hold +0.106 ns slow and +0.055 ns fast, 43.17 mW, cell area
1,043,715 um2): 26 checks pass and slack and electrical are open, as before.

The top's verdict, ``SIGNOFF FAIL`` (22 passed):

.. code-block:: text

   PASS  size, structure, antenna, grid, placement, lvs, crossings, parasitics, corners, power,
         ir, coverage, bench, constrained, exceptions, sdc, routing, gatesim, mutants, rtl, goals
   OPEN  slack        hold -0.061 ns (fast) and -0.049 ns (typical), u_store.u_pktbuf.bank_data_q[247]
                      to g_bank[3].u_bank.u_macro/A_DIN[55], 4 and 2 of 21,394 endpoints, every mode
   OPEN  electrical   u_clocks.u_core_test_mux.u_or/X drives 9 loads (at most 8)
   OPEN  clocks       clock slew 248.7 ps at u_reencap.read_open_q/CLK (typical); in shift
                      894.2 ps at u_clocks.u_core_test_mux.enable1_q/CLK and scan_clk port
                      registers spread 1.280 ns (at most 1.2)
   OPEN  levels       the partition's run is open
   FAIL  equiv        u_clocks.u_apb_test_mux.enable1_q clocked on the other edge of scan_clk
   FAIL  macros, drc  only their pending rows, which nothing failed under any more
   ERROR record       no row for gse_engine in runs/signoff.csv yet

Setup meets in every mode and corner (+0.0596 ns worst, of 95,338 timed endpoints). DRC found
no fault, and the packet-buffer banks' rows, 2 um short of each block, no longer break M1.b.
Power is 259.5 mW on the mode-W workload at the typical corner (41.9 mW of it in the clock),
IR drop 0.177% on VDD and 0.124% on VSS, cell area 1,291,884 um2, 5,846,361 um of wire.

The equivalence miss is a fault of the flow: the top's shift balance searched the scan clock's
loads through inverters, and the inverter that synthesis shared between the falling-edge enable
flops of the APB and core test muxes let it move the APB mux's flop behind its delay chain,
upstream of the inverter. b189f02 stops the search at inverters.

Own checks
----------

Targets pass. The four-state check (1,200 samples) and the scan shift simulation (20 chains,
3,420 shift cycles) pass on the final netlists, and idle power is 8.8% of the workload's
(24.91 mW against 282.98 mW of standard cells, typical corner, extracted parasitics). Flat
timing fails: setup -0.079 ns inside the partitions (their own miss), the bank hold miss above,
and in shift -0.150 ns of hold at the fast corner on 145 partition paths from the carrier side
to the core side, which the shift balance's whole delay cells leave 0.19 to 0.34 ns apart at the
fast corner. The flat clock tree fails: insertion 6.171 ns (slow, func_w) against 5.1 ns, skew
1.316, 0.935 and 0.675 ns at the slow, typical and fast corners against 0.6 ns, from the top's
own registers (4.855 to 6.004 ns) beside the partitions' (5.372 to 6.171 ns). On engine-route-04
the same script read 8.765 ns and 2.530 ns.

The layout picture is ``engine-route-07_final.png``.
