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
(``u_counters.high_q[190]`` at the end of the stage's repair). The build went on from this stage
through routing and the ECO rounds at 14 threads when this record was written; no figure beyond
global route is recorded here, and the layout is not signed off.
