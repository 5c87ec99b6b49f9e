drt-trial-02: the violations' neighbourhoods routed again in the top's first ECO round
======================================================================================

engine-route-31's first ECO routing session ran again on its repaired database
(``10_eco_placed.odb``) at 4823a67, at 14 threads, with ``ECO_DRT_FIRST_ITERS`` = 5 and
``ECO_DRT_CLEAR_MARGIN`` = 10 um, in a folder of its own through the ``trial`` target
(``make -f flow/backend.mk LEVEL=gse_engine BUILD=... TRIAL=flow/scripts/eco_route.tcl trial
NUM_CORES=14 ECO_DRT_CLEAR_MARGIN=10``):

.. code-block:: text

   shift session              hold -0.31 ns at its start, as in engine-route-31
   first call (passes 0-5)    47,346  13,192  12,031  1,025  98  33     equal to engine-route-31's
   cleared                    33 markers, wires of 242 nets taken out
   second call (passes 0-5)    1,546     247    218    132  114  35
   cleared                    35 markers, wires of 297 nets taken out; stopped

The same 14 threads as 10 gave the same first call. After the wires of 242 nets around the two
spots were taken out, the router put back 35 violations in the same two spots, between the same
nets (``u_store.bank_data[187]`` and ``net28646`` at ``_51596_``; ``u_reencap.skid_data_q[93]``,
``net43222``, ``net28556`` and others near (2,176, 254) um). The trial was stopped there, and the
setting stays off.

The nets at the violations are nets that the round changed while the cells around the spots did
not move: ``net28646``'s driver ``place28645`` went from sg13g2_buf_2 to sg13g2_buf_4 and 11 um
east, ``net28556``'s driver from sg13g2_buf_2 to sg13g2_buf_4 and 43 um west, and ``net43222``
joins two hold cells that became sg13g2_buf_2 and moved. Their global routes are the incremental
global route's, while every other net keeps the global route stage's, with which the layout had
routed clean. The next trial is therefore in the global routes of the changed nets, not in the
detailed router's schedule.
