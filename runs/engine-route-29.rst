engine-route-29: near-critical logic held while the tree is legalized
=====================================================================

engine-route-27's placement (the head's RTL, with d18a40c's pointer packet queue) taken through
the tree stage and global route of the head's flow with ``TREE_HOLD_SLACK`` = 1.0
(``flow/scripts/cts.tcl``), at 14 threads. Before the tree, with ideal clocks, the cells of every
path with less than 1.0 ns of setup slack are found and held in place while the tree's cells are
legalized; the rest of the logic gives the tree room, as before.

.. code-block:: text

   Logic on paths under 1.0 ns of setup slack: 2193 cells
   Register tree padding: 1269 buffers
   after the tree's repair   setup +0.063 ns (u_reencap.rd_ready), 1,962 hold buffers
   clock latency at global route, core_fast, slow corner
     engine-route-27   least 0.294  mean 4.192  most 4.770 ns   (nothing held)
     engine-route-28   least 0.301  mean 4.889  most 6.540 ns   (all logic held)
     engine-route-29   least 0.293  mean 4.211  most 4.883 ns   (2,193 cells held)
   func_w at global route, parasitics from the global routes, clocks propagated
   slow  setup WNS   -0.299 ns  TNS    -5.544 ns  hold WNS    0.119 ns
   fast  setup WNS    2.390 ns  TNS     0.000 ns  hold WNS    0.023 ns

Global route passes its limit of -0.5 ns with no overflow (Metal2 57.0%, Metal3 58.8% of their
room). The tree keeps engine-route-27's latency, within 0.11 ns at its latest register, and the
event counters' incrementer, whose path was -2.270 ns there, is now the worst path at -0.299 ns
(``u_counters.high_q[190]`` at the end of the stage's repair).

Detailed routing and the first ECO round
----------------------------------------

The same folder went on at 14 threads. Detailed routing (36 minutes) ended with no violation and
no antenna violation: 6,971,526 um of wire, 581,128 vias. The first ECO round (821befb's
``flow/gse_engine/eco_clock.tcl``) read, on the routed extraction:

.. code-block:: text

   func_w slow  setup WNS -0.86 ns  TNS -15.94 ns   hold WNS -0.01 ns
   clock balance: partition pins 2.073 / 2.276 / 2.225 / 2.047 ns (u_reasm0..3), 8 buffers
                  partition registers 4.195 to 4.750 ns, top registers wanted 4.250 to 4.695 ns
     before       top registers 3.738 to 5.544 ns, 4,047 before 4.250 ns, 129 after 4.695 ns
                  (the round's line reads from 2.225 ns: it counts the partitions' core_clk
                  pins among the registers; skew-trial-01 counts registers alone)
     after        636 before 4.250 ns, 129 after 4.695 ns (38 buffers in the top's tree,
                  3 nets' early registers on chains of their own)
   393 tie cells at SRAM pins; far SRAM inputs buffered (bank 1's A_DIN driven from 385 to 589 um)
   setup repair -0.794 -> +0.011 ns on its estimates (153 cells upsized, 104 pin swaps)
   1,356 hold buffers; shift session: hold -0.31 -> -0.19 ns (RSZ-0064)

The round's detailed routing went through four passes to 56 violations (Metal2 to Metal5 shorts
and spacing) and then spent over 100 minutes in one worker of its fifth pass, the router's
guide-tiles pass, on one thread (``drt::FlexGridGraph::search`` under
``FlexDR::guideTilesFlow``) at 12.7 GB, and it was stopped. Nothing past the first round's
repair exists for this layout, and it is not signed off. The late registers of the table above
(the packet buffer's read data registers at 5.544 ns, over the 5.1 ns insertion target) led to
the last round's core skew steps, tried on this routed database in ``skew-trial-01.rst``.
