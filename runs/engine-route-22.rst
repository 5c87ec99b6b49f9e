engine-route-22: the top of the clean build at 8b963f3
=====================================================

The top of ``make -j4 signoff NUM_CORES=10 SIGNOFF_CORES=5`` in a fresh clone of 8b963f3 with an
empty build folder, every stage at 10 threads in one make (the partition of the same build is
reasm-route-12).

Flow figures
------------

Times from the start of the make (08:21):

==============================  =========  ===================================================
Step                            Ends at    Note
==============================  =========  ===================================================
floorplan to placement          +13 min    beside the partition's stages
tree, shift balance and hold    +87 min    after the partition's views (+80 min)
global route                    +93 min
route                           +117 min
first ECO round                 +159 min   42 minutes
second round                    +190 min   31 minutes
third round                     +231 min   41 minutes
round of hold alone             +265 min   34 minutes; one clock pin moved, 3 hold buffers
finish (notch patches), GDS     +268 min
views (three corners)           +271 min
==============================  =========  ===================================================

Each routed database (``9_route.odb``, ``10_eco.odb``, ``11_eco2.odb``, ``12_eco3.odb`` and the
round of hold alone's ``13_eco4.odb``) is equal byte for byte to engine-route-21's (the first
four also to engine-route-20's), whose early stages ran at 6 threads and whose later stages ran
from their stamps in later sessions: the build repeats exactly.

.. code-block:: text

   func_w routed, parasitics extracted, clocks propagated (flow's final report)
   slow  setup WNS    0.088 ns  TNS     0.000 ns  hold WNS    0.252 ns
   fast  setup WNS    2.707 ns  TNS     0.000 ns  hold WNS    0.080 ns

The finish stage measured the routed layout (``notch_patches.py``, ``notch-01.rst``): one place
on Metal2, 0.2099 um at (3336.957, 421.362) on ``_15513_``, filled with (3336.380, 421.115) to
(3337.060, 421.405); measured again, no place on any layer. The GDS is equal byte for byte to
the one that 8b963f3's finish stage wrote on a copy of engine-route-21's tree (``notch-01``), and
differs from engine-route-21's stream in that patch: 9c23c56's hand-drawn rectangle was
(3336.38, 421.14) to (3337.06, 421.585). The kit's Metal2 rules on a clip around the patch find
no place.

Sign-off
--------

Not yet complete. The make's top sign-off (5 jobs) and its own checks started at +271 min, after
the partition's whole run (SIGNOFF PASS, ``reasm-route-12``), and were stopped with the make at
the end of the working session. By then these own checks of the make had ended:

* targets: TARGETS PASS (utilization 52.3% at the floorplan, 68.4% and 72.5% final; channels
  24.96, 10.08 and 27.78 um);
* flat timing in every mode and corner: FLAT TIMING PASS (func_w setup +0.088 ns slow, hold
  +0.073 ns fast; shift hold +0.009 ns fast);
* four-state check: XCHECK PASS (1200 samples over 5.0 us after reset);
* scan shift: SCAN PASS on the partition's 4 chains (2509 shift cycles) and the top's 20 (3420);
* clock tree, func_w: insertion 4.545 ns and skew 0.519 ns at the slow corner, PASS at all three
  corners; the other modes and idle power had not ended. The make goes on in its folder from the stages' stamps; no file
that a stage reads has changed. Since every database up to the round of hold alone equals
engine-route-21's, whose sign-off and own checks pass (``engine-route-21.rst``), the open
question is the new patch alone: no whole ``drc`` run has yet ended on this stream (two runs on
the copy in ``notch-01`` lost deck runs to the machine's memory, beside this build).
