engine-route-23: the top of the repaired RTL, stopped in ECO round 2
=====================================================================

The top of the same make as reasm-route-13 (712dd0d, 10 threads). Synthesis, floorplan, scan,
placement, the tree, global route, detailed route and ECO round 1 ran.

* Placement: setup -1.23 ns at the slow corner on one endpoint, ``u_reencap.cut_state_q`` to
  ``u_reencap.cut_header[7]`` (34 cells); the next worst -0.41 ns.
* After the tree: -1.53 ns on that path, 0.44 ns of it from skew between the launch (4.50 ns) and
  capture (4.06 ns) clocks, and 1.34 ns in one sg13g2_o21ai_1 driving 0.115 pF at 1.72 ns slew.
* Global route: overflow 0 on every layer; its repair ended at -0.063 ns setup and +0.041 ns hold.
* ECO round 1 began at -1.10 ns on the routed extraction and ended with the same path at
  -1.11 ns; round 2 began at -0.81 ns, and its slew repair took the path out of the worst
  endpoints (-0.267 ns, an SRAM read of the packet buffer).

Round 2 then stopped in its setup repair with ``[ERROR GRT-0703] No segment was found in the
routing that connects to the pin position`` at its first move under the incremental global
route, both with every move and, with buffer removal skipped in the first (9090393)
pass, in the chain pass after it. d799f6a sets the top's round to one pass without buffering or
buffer removal. That run was started at the end of the working session and its result is not
known. The top has therefore no GDS, views or sign-off of the repaired RTL.
