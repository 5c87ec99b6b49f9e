reasm-route-12: the partition of the clean build at 8b963f3
==========================================================

The partition of ``make -j4 signoff NUM_CORES=10 SIGNOFF_CORES=5`` in a fresh clone of 8b963f3
with an empty build folder, every stage at 10 threads from synthesis on (the top of the same
build is engine-route-22). Unlike reasm-route-11, whose build began at 6 threads and went on at
10 in a later session, this one ran in one make from the start.

Flow figures
------------

Times from the start of the make (08:21):

============================  =========  =============================================
Step                          Ends at    Note
============================  =========  =============================================
synthesis (both levels)       +1 min     41 s of Yosys for the partition
floorplan to route            +19 min    the top placed beside it (+13 min)
first ECO round               +38 min
second and third rounds       +76 min    24 and 15 minutes
finish (notch patches), GDS   +78 min    no notch place on any layer
views (three corners)         +80 min
sign-off, whole (5 jobs)      +158 min   beside the top's tree, routing and first round
============================  =========  =============================================

.. code-block:: text

   func_w routed, parasitics extracted, clocks propagated (flow's final report)
   slow  setup WNS    0.159 ns  TNS     0.000 ns  hold WNS    0.134 ns
   fast  setup WNS    1.954 ns  TNS     0.000 ns  hold WNS    0.073 ns

The routed database (``9_route.odb``), the GDS and the three timing views are equal byte for
byte to those of reasm-route-11, whose synthesis, placement, tree and routing ran at 6 threads:
at this design's size the stages give the same result at 6 and 10 threads.

Sign-off (whole)
----------------

The make target's own run, 78 minutes:

.. code-block:: text

   SIGNOFF PASS gse_reasm: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

   design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
   macros, grid, routing, antenna, power (43.10 mW), ir (0.036%), drc, lvs, corners, parasitics,
   slack, clocks, electrical, sdc, constrained, exceptions, record: PASS
   setup +0.0871 ns (func_w slow), hold +0.0729 ns (func_w fast)

The worst paths per mode and corner are those of reasm-route-11 (the same layout).
