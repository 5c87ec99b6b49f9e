engine-route-19: engine-route-16's tree with the ECO rebuilt in four rounds at c7d3108
====================================================================================

A copy of engine-route-16's tree (partition of reasm-route-10; the top's tree stage with the
finer shift balance of 3aeb6d6, its global route and route), whose tree, global-route and route
stamps equal those of the head, with the whole ECO rebuilt at c7d3108 (8 threads): the first
round with the routed clock balance of c7d3108 (each partition's scan_clk pin padded as its
core_clk pin; each top branch padded to reach the window's start), the second, the third with
its slow-driver step, and the round of hold alone of cfc5323. This is the first top whose tree
stage and ECO are both those of the head's scripts; its partition is reasm-route-10's.

Flow figures
------------

* Round 1 (routed clock balance): partition pins at 1.957 (u_reasm0), 2.051, 2.032 and 1.863 ns
  (u_reasm3) slow; u_reasm0 took 1 buffer and u_reasm3 2 on both their core_clk and scan_clk
  pins (6 in all), the top's tree 23. Top registers before the window's start (4.080 ns): 5,528
  before, 234 after (engine-route-17's first round, rounding to the nearest buffer: 789 after).
  67 SRAM input buffers, 4 delay cells made buffers, 500 hold buffers. Its shift pass found
  276 endpoints and stopped at -0.25 ns (the next round's pass mended them); the redraw of every
  wire, then two antenna repairs (39 and 1 diodes).
* Round 2: setup -0.30 ns and hold -0.06 ns on the routed extraction; 131 buffers for slew,
  3 SRAM input buffers; its shift pass found 75 endpoints and ended at +0.08 ns.
* Round 3: setup -0.05 ns on the routed extraction; the slow-driver step buffered the same two
  drivers as on engine-route-17 (``_51126_/Y`` 1.072 ns, ``_77384_/Y`` 1.325 ns).
* Round 4 (hold alone): the worst SRAM input read -0.0646 ns against its 0.10 ns margin, as the
  third round's reroute had moved it; 7 hold buffers, SRAM inputs then +0.1027 ns; 14 nets
  changed. Its shift pass put in 1 buffer; routed clean with one antenna repair (24 diodes).
* Each round took 40 to 50 minutes at 8 threads; from the first round's start to the views,
  3 hours 10 minutes.

.. code-block:: text

   func_w routed, parasitics extracted, clocks propagated (flow's final report)
   slow  setup WNS    0.195 ns  TNS     0.000 ns  hold WNS    0.143 ns
   fast  setup WNS    2.600 ns  TNS     0.000 ns  hold WNS    0.085 ns

Sign-off (whole)
----------------

``signoff run signoff/gse_engine.toml --record`` (8 threads), with the partition's whole run of
reasm-route-10 under the same tree and the pending rows of 09581cb. 93 minutes; it wrote the top's
rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  design, size, structure, equiv, antenna, grid, placement, crossings, lvs,
         electrical (28 items), parasitics, corners, slack (63 items), routing, power
         (258.6 mW with each partition at its own run's 43.1 mW), clocks, constrained,
         exceptions, sdc, bench (21 items), coverage, ir (VDD 0.127%, VSS 0.146%), macros,
         gatesim (22 items), rtl, mutants, drc, levels, goals
   SIGNOFF PASS gse_engine: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``lock`` is not applicable in the copied tree; the lock and design checks pass in the repository.

Worst path per mode and corner, in ns (sign-off):

======  ======  =======  ==============================================  =======  =================================================
Mode    Corner  Setup    Setup path                                      Hold     Hold path
======  ======  =======  ==============================================  =======  =================================================
func_w  slow    +0.1954  u_xbar.slot_tag_q[12] to bank_data_q[10]        +0.1426  u_reencap.packet_left_q[1] to slot_data_q[602]
func_w  typ     +1.8623  mod_tready to u_reencap.mod_tdata[24]           +0.1009  the same
func_w  fast    +2.6261  mod_tready to u_reencap.mod_tdata[24]           +0.0848  the same
func_n  slow    +1.3813  u_rate_mux.enable0_q to its gate                +0.1426  as func_w
func_n  typ     +2.4601  u_rate_mux.enable0_q to its gate                +0.1009  as func_w
func_n  fast    +3.0523  u_rate_mux.enable0_q to its gate                +0.0848  as func_w
shift   slow    +15.493  mod_tready to u_reencap.mod_tdata[24]           +0.1427  as func_w
shift   typ     +16.781  mod_tready to u_reencap.mod_tdata[24]           +0.1008  as func_w
shift   fast    +17.534  mod_tready to u_reencap.mod_tdata[24]           +0.0848  as func_w
======  ======  =======  ==============================================  =======  =================================================

Own checks on this top with reasm-route-10 (at 09581cb), all passing:

* Four-state check (xcheck-08): no control output unknown, 1,200 samples over 5 us after reset.
* Scan shift simulation (scan-sim-08): all 20 chains intact, 3,420 shift cycles.
* Idle power (idle-power-06): 7.9% of the workload's (22.35 of 282.15 mW).
* Flat timing (flat-13), every mode and corner: func_w and func_n setup +0.103 ns slow (inside
  the partitions), hold +0.057 ns fast; shift hold +0.015 ns fast, the worst
  ``u_reasm0/u_input.write_gray_q[1]`` to its synchronizer's first stage (engine-route-16:
  -0.027 ns there, engine-route-18: -0.127 ns in u_reasm2), +0.074 ns typical, +0.088 ns slow.
* Flat clock tree (flat-13): core skew 0.592 ns slow in every mode (earliest
  ``u_reencap.evt_reencap[1]`` at 3.931 ns in func_w, latest a u_reasm3 register at 4.523 ns),
  0.428 ns typical, 0.325 ns fast; insertion 4.523 ns slow in func_w, 4.545 ns in func_n,
  4.213 ns in shift; the constraints set no clock-path slew limit.
* Targets (flat-13): pass; utilization at the floorplan 52.3% at both levels (68.4% and 72.4%
  final), channels 24.96 um between partitions.
* ``core_clk_out`` insertion (``scripts/clock_out_latency.tcl``): 0.946 ns slow, 0.594 ns typical,
  0.392 ns fast in func_w; 0.969, 0.608 and 0.400 ns in func_n.

Against engine-route-18 (the same partition, the older tree stage and first round): sign-off
setup +0.1954 ns against +0.1860 ns and hold +0.0848 ns against +0.0819 ns; flat shift hold from
-0.127 ns to +0.015 ns and core skew from 0.600 ns to 0.592 ns.
