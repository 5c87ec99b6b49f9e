engine-route-30: the head's flow rebuilt from an empty folder at 10 threads, through global route
===============================================================================================

A fresh clone of e29fcd2, brought to 1814654 while the partition was being routed (a log line of
the last ECO round and the trial target, neither in a stage that this build reached), built with
``make -j4 engine-final signoff-reasm-run NUM_CORES=10 SIGNOFF_CORES=5`` from an empty build
folder. The top's tree stage and global route ran in a make of their own
(``make -f flow/backend.mk LEVEL=gse_engine BUILD=build/gse_engine global_route NUM_CORES=10``)
while the partition's ECO rounds went on, on the partition's views as an earlier build of the
same partition had written them; the partition's make then wrote its own views, equal byte for
byte, and its stamps took the top's stages as made.

.. code-block:: text

   partition (reasm-route-13's netlist and flow)
     synthesized netlist, final netlist, GDS, LEF and the three timing views
                                  equal byte for byte to the earlier build's (reasm-route-13)
   top
     synthesis                    55,193 cells
     placement                    setup -0.24 ns, TNS -0.43 ns, hold +0.04 ns
     tree (TREE_HOLD_SLACK 1.0)   2,193 cells held; after the repair setup +0.12 ns,
                                  1,962 hold buffers
     clock latency after the tree, core_fast slow: least 0.296, mean 4.400, most 6.148 ns
     global route, func_w, parasitics from the global routes, clocks propagated
       slow  setup WNS -0.299 ns  TNS -5.544 ns  hold WNS 0.119 ns
       fast  setup WNS  2.390 ns  TNS  0.000 ns  hold WNS 0.023 ns

Every figure of the tree and of global route equals engine-route-29's, which ran those stages
at 14 threads: the head's flow gives the same layout at either thread count through global
route. The top's detailed routing was started by the make and stopped after a few minutes, since
engine-route-29's routed database, made from an equal global route, already stood and its first
ECO round had stalled in the router (``engine-route-29.rst``); the cores went to a trial of that
round's routing instead. The partition's whole sign-off in the same make was still running when
this record was written.
