engine-route-11: mux side buffers, routed clock balance and SRAM pin cells on reasm-route-07
==========================================================================================

engine-route-10's build tree, copied, with the partition of reasm-route-07 and its views, and
the top rebuilt from the tree stage (7 threads a stage): the tree, global route and detailed
route with the scripts of 3e81e23, the ECO's first round with those of 795fb08 (routed clock
balance, tie cells beside SRAM constant inputs, a buffer beside each SRAM input more than 400 um
from its driver), the second round with those of eb26739. Two starts stopped on the way: the
first round's first start on a variable that the copied tree's make did not export, and the
second round's first start in its legalization (DPL-0036): at a slew limit of 1.0 ns it had found
1,033 slew violations on the top's long nets and inserted 927 buffers, four of which found no row
within reach over the macros. eb26739 holds the top to 1.5 ns there and gives the legalizer 1 mm.

Flow figures
------------

* Tree, estimated from placement: each mux gate's side cells (5 or 6) behind an
  ``sg13g2_buf_4``; the ports now drive two loads (the gate and that buffer) and the rate mux's
  OR gate three. Partition pins at 2.025 to 2.048 ns (2.149 to 2.172 ns on engine-route-10, with
  the OR gate less loaded); the partitions' registers, from the views, at 4.252 ns; 1,010
  padding buffers.
* Global route: setup -0.308 ns (TNS -0.351 ns), hold -0.112 ns slow and -0.120 ns fast.
* ECO, first round, on the routed extraction: setup -0.21 ns, hold -0.07 ns. Clock balance:
  partition pins at 1.866 to 2.056 ns, 3 padding buffers at u_reasm0 and u_reasm3; the
  partitions' registers then at 4.020 to 4.608 ns, the window for the top's registers 4.108 to
  4.520 ns; 19 buffers in the top's tree took its registers before the window from 5,444 to
  618 and their mean from 4.071 to 4.245 ns (placement estimates for the new nets). 108 tie
  cells and 60 SRAM input buffers; 42 buffers in 105 nets for slew, fanout and capacitance;
  setup repair to +0.010 ns on its figures (120 endpoints, 74 cells resized); 913 hold buffers
  (970 endpoints, most of them behind the delayed branches). The shift pass left
  ``u_apb_regs.u_field_req_sync.stage1_q`` at -0.029 ns on its figures.
* ECO, second round: setup -0.691 ns at ``u_reencap.mod_tdata[24]`` behind the input
  ``mod_tready``, hold +0.02 ns; 118 slew buffers in 153 nets (180 violations at 1.5 ns);
  setup repair stopped at -0.108 ns (``_77679_/D``); 2 hold buffers; 287 nets changed, routed
  again.

The second round's detailed route reached no violations in its twelfth pass and found 19
antenna violations; in the reroute after the first antenna repair one worker of its third pass
held a single thread at 80% of the pass for about 45 minutes (22:23 to 23:08), then the passes
went on, and the antenna rounds ended clean at 23:45. Finish and views followed.

.. code-block:: text

   func_w routed, parasitics extracted, clocks propagated
   slow  setup WNS   -0.247 ns  TNS    -0.938 ns  hold WNS    0.111 ns
   fast  setup WNS    2.373 ns  TNS     0.000 ns  hold WNS    0.044 ns

Sign-off (partial)
------------------

``signoff run --only parasitics,corners,slack,electrical,clocks,exceptions,constrained,sdc,equiv
--record`` (7 threads), which wrote the top's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv, parasitics, corners, exceptions, constrained, sdc
   FAIL  clocks       every item passes (21 of 22); the check fails only on the pending row of
                      engine-route-10's clock misses, which nothing fails under any more
   OPEN  slack        setup -0.2469 ns at the slow corner in func_w, u_reencap.cut_state_q[1]
                      to _77679_/D, 2 of 21,458 endpoints (-0.4415 ns in all); hold met in every
                      mode and corner (+0.0437 ns)
   OPEN  electrical   u_store.u_pktbuf.g_bank[2].u_bank.u_macro/A_DIN[11] slew 0.596 ns against
                      0.5952 ns at the slow corner (0.663 ns on engine-route-10)

Against engine-route-10: the clock misses are gone (the ports' and the rate mux's OR gate's
registers now hang behind the side buffers, and the 159 ps slew with them); the port paths
behind ``mod_tready`` meet; the worst path is inside the re-encapsulator, where the second
round's setup repair had stopped at -0.108 ns on its own figures. The whole ``signoff run`` was
started after the partial one and was stopped at the end of that session, after design, size,
structure, placement, equiv, antenna, grid and crossings had passed; engine-route-13 replaced
this top.

Clock balance, routed
---------------------

The first round's routed database, timed on the second round's extraction of it (the flow's
view: the partitions as their timing views, slow corner, func_w):

======================================  ===========================  ===========================
                                        engine-route-10 (flat check)  engine-route-11 (flow view)
======================================  ===========================  ===========================
partition clock pins                    spread 0.13 ns               2.028 to 2.086 ns
top registers, least to most            3.743 to 4.591 ns            under 4.0 ns for 1 register,
                                                                     to 4.508 ns
top registers before 4.1 ns             about 1,900 (before 4.05)    119
top registers' mean                     4.201 ns                     4.263 ns
======================================  ===========================  ===========================

With the views' clock tree paths (1.987 to 2.447 ns), the partitions' registers would stand at
about 4.015 to 4.533 ns, and the core skew over both levels at the slow corner at about
0.55 ns; this is the flow's estimate.

Flat clock tree (own check, flat-08)
------------------------------------

``make -f scripts/signoff_checks.mk clock-tree`` on this top and the partition of reasm-route-07
(3 threads), which ended in CLOCK TREE PASS:

======  ======  ==============  ==============  ==================================
mode    corner  insertion (ns)  core skew (ns)  top's registers (ns)
======  ======  ==============  ==============  ==================================
func_w  slow    4.555           0.595           3.960 to 4.489 (partitions 4.041
                                                to 4.555)
func_w  typ     3.002           0.473           2.529 to 2.847
func_w  fast    2.094           0.370           1.724 to 1.964
func_n  slow    4.557           0.595
func_n  typ     3.004           0.473
func_n  fast    2.095           0.370
shift   slow    4.225           0.595
shift   typ     2.798           0.473
shift   fast    1.961           0.370
======  ======  ==============  ==============  ==================================

Core skew meets the 0.6 ns limit in every mode and corner, by 5 ps at the slow corner
(engine-route-10: 0.906 ns slow, 0.634 ns typical). The earliest register is still
``u_reencap.evt_reencap[1]``; the top's own spread fell from 0.848 to 0.530 ns and the
partitions' pins from 0.13 to 0.04 ns apart.

Port path behind mod_tready
---------------------------

The second round's -0.691 ns path: the input arrives half a period after the reference register
(``u_store.u_router_if.record_handle_q[14]``, 4.579 ns, the top's mean after the balance), passes
``hold33595`` (sg13g2_dlygate4sd3_1, 0.806 ns at the slow corner), an ``sg13g2_buf_2`` and an
``sg13g2_nor2_2`` driving 0.107 pF at 0.70 ns of slew, and a tree of five ``sg13g2_buf_2`` to
the ``mod_tdata`` registers, whose clock comes 0.44 ns before the reference. Hold through the
port had +0.601 ns at the fast corner with the delay cell's 0.289 ns in it. On that database
2127167's step removed 5 of 4,052 delay cells whose outputs had less than 0.5 ns of setup slack:
setup went from -0.691 to -0.15 ns, hold stayed at +0.02 ns. It is in the first round from
2127167 on and did not run on this top; the second round's sizing met those paths here.
