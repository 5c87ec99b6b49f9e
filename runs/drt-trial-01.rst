drt-trial-01: engine-route-29's first ECO routing session with the router's passes split
======================================================================================

engine-route-29's first ECO round stalled in its routing session (``flow/scripts/eco_route.tcl``,
every wire redrawn): after four passes left 56 violations, one worker of the fifth pass, the
router's guide-tiles pass, ran for over 100 minutes on one thread and the session was stopped.
Here the same session ran again on that round's repaired database (``10_eco_placed.odb``) with
``ECO_DRT_FIRST_ITERS=5`` (e71c1c2), at 10 threads in place of 14, through the ``trial`` target:

.. code-block:: text

   shift session   hold -0.31 -> -0.19 ns (RSZ-0064), as in engine-route-29
   first call (-droute_end_iter 5), violations after each pass:
     34,940  13,192  12,031  1,025  98  33 (5th, guide tiles: minutes, no stall)
   second call, from the first call's wires:
     66  66  66  50  50 (4th, guide tiles), then its 5th pass (stubborn tiles) still running

The split call passed the guide-tiles pass that stalled before, but the two runs differ from
the third pass on (98 violations after the fourth pass here, 56 in engine-route-29), so it is
not shown whether the split or the thread count avoided the stall. The second call had not
converged when this record was written (50 violations left after its fourth pass), and the session
was stopped with the working session. The knob stays off in the flow until a session that
routes clean shows it.
