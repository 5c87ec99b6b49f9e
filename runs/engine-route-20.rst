engine-route-20: the top of the clean build at 0ec7d6e
=====================================================

The top of ``make -j4 signoff NUM_CORES=10 SIGNOFF_CORES=5`` in a fresh clone of 0ec7d6e with an
empty build folder, on the partition of the same build (reasm-route-11). The build began under
``make -j2 signoff NUM_CORES=6`` and was stopped at the top's placement; it was continued with
the command above in the same folder, each stage from its stamp, so the top's synthesis,
floorplan, scan and placement ran at 6 threads and the tree stage, global route, route, the four
ECO rounds, fill, GDS and views at 10. Under 0ec7d6e's Makefile the top's sign-off depends on the
partition's, and ``make -k`` did not start it after the partition's run failed on ``record``
(``reasm-route-11.rst``); it ran with the same command line as the Makefile's, with
``--record``, beside the make target's own checks. 61d6f7b has since made the top's sign-off
run whatever the partition's verdict.

Flow figures
------------

* Tree stage to route: 37 minutes.
* Round 1 (routed clock balance): partition pins at 1.934 (u_reasm0, 1 buffer), 2.061, 2.057 and
  1.899 ns (u_reasm3, 2 buffers) slow, 6 buffers at partition pins and 24 in the top's tree; top
  registers before the window's start (4.110 ns): 5,791 before, 609 after. 126 tie cells,
  71 SRAM input buffers, 35 buffers in 108 nets for slew, 1,011 hold buffers.
* Round 2: 109 buffers in 139 nets for slew.
* Round 3: 1 SRAM input buffer, 33 buffers in 36 nets; no slow driver on a failing path.
* Round 4 (hold alone): the worst SRAM input read +0.0565 ns against its 0.10 ns margin; 3 hold
  buffers, then +0.1254 ns.
* The four rounds took 2 hours 26 minutes at 10 threads (38, 28, 42 and 38 minutes).

.. code-block:: text

   func_w routed, parasitics extracted, clocks propagated (flow's final report)
   slow  setup WNS    0.160 ns  TNS     0.000 ns  hold WNS    0.257 ns
   fast  setup WNS    2.725 ns  TNS     0.000 ns  hold WNS    0.064 ns

Sign-off (whole)
----------------

``signoff run signoff/gse_engine.toml -D tree=build -j 5 --record``, with the partition's whole
run of reasm-route-11 (SIGNOFF PASS) under the same tree; 92 minutes. It wrote the top's rows of
``runs/signoff.csv``.

.. code-block:: text

   PASS  design, size, structure, placement, antenna, equiv, lvs, crossings (16 items), grid,
         parasitics, electrical (28 items), corners, slack (63 items), bench (21 items),
         routing, coverage, constrained, exceptions, sdc, macros, gatesim (22 items), power
         (258.4 mW), ir (VDD 0.126%, VSS 0.148%), rtl, mutants, levels, goals
   FAIL  clocks  18 of 21 items: slew/func_w, func_n and shift at typ_1p20V_25C: 157.24 ps (at
                 most 150), u_reencap.evt_reencap[1]$_DFF_PN0_/CLK; 1 of 10,186 pins over
   FAIL  drc     3 of 4 items: rule M2.b, 1 marker at (3336.96, 421.36) in gse_engine
   SIGNOFF FAIL gse_engine (not signed off): 27 passed; failed: drc, clocks; not applicable: lock,
         frozen, rebuilt, faults, record

Both misses are in ``tb/pending``. engine-route-19 (the same top scripts on reasm-route-10) passed
both checks.

* Clock slew: ``u_reencap.evt_reencap[1]`` hangs straight on the net of the last branch buffer
  of u_reencap's gated tree, ``clkbuf_4_0__f_u_reencap.gated_clk`` (6 sinks, 0.389 pF at the slow
  corner), at the end of its wire: 0.202 ns of slew and 0.065 ns of wire delay at its clock pin at
  the flow's slow corner. It is also the earliest core register in the flat clock tree check
  (3.972 ns slow). The flow's ECO has no step for a clock pin's slew, and the own clock tree check
  reads no clock slew limit from the SDC; the limit of 150 ps is sign-off's.
* DRC: the marker's edge pair is two corners, (3336.855, 421.340) and (3337.060, 421.385), that
  is 0.2099 um apart against 0.21 um; the router's own check reported no violation there. The
  Metal2 shapes there (read from the final GDS) are one net's: a wire ending at y = 421.34 um, a
  via patch up to 421.36 um, and a vertical wire from 421.16 to 421.585 um that joins them to a
  second wire at 421.385 um, beside a Via1 on a ``sg13g2_nor2_2`` pin; the marker is the notch
  between the two horizontal wires, a rule that the kit's deck checks within one net.

Worst path per mode and corner, in ns (sign-off):

======  ======  =======  ==============================================  =======  =================================================
Mode    Corner  Setup    Setup path                                      Hold     Hold path
======  ======  =======  ==============================================  =======  =================================================
func_w  slow    +0.1600  a u_reencap register (_77682_) to _77678_       +0.2570  u_store.u_pktbuf.bank_data_q[199] to bank 3's SRAM
func_w  typ     +1.8721  mod_tready to u_reencap.mod_tdata[25]           +0.1705  the same
func_w  fast    +2.6292  mod_tready to u_reencap.mod_tdata[25]           +0.0793  u_store.u_xbar.head_data_q[224] to
                                                                                  u_reencap.packet_fifo_q[122]
func_n  slow    +1.3620  u_rate_mux.enable0_q to its gate                +0.2570  as func_w
func_n  typ     +2.4494  u_rate_mux.enable0_q to its gate                +0.1705  as func_w
func_n  fast    +3.0487  u_rate_mux.enable0_q to its gate                +0.0793  as func_w
shift   slow    +15.503  mod_tready to u_reencap.mod_tdata[25]           +0.2570  as func_w
shift   typ     +16.792  mod_tready to u_reencap.mod_tdata[25]           +0.1649  u_core_test_mux.stage1_q to its synced1_q
shift   fast    +17.538  mod_tready to u_reencap.mod_tdata[25]           +0.0659  scan_in[18] to u_reencap.held_q[14]
======  ======  =======  ==============================================  =======  =================================================

Own checks of the make target on this top with reasm-route-11, all passing:

* Four-state check (xcheck-09): no control output unknown, 1,200 samples over 5 us after reset.
* Scan shift simulation (scan-sim-09): all 20 chains intact, 3,420 shift cycles; the partition
  alone, 4 chains, 2,509 shift cycles.
* Idle power (idle-power-07): 7.9% of the workload's (22.31 of 281.95 mW).
* Flat timing (flat-14), every mode and corner: func_w setup +0.160 ns slow, hold +0.073 ns
  fast; shift hold +0.016 ns fast, the worst ``u_reasm0/u_input.write_gray_q[1]`` to its
  synchronizer's first stage, as on engine-route-19.
* Flat clock tree (flat-14): core skew 0.571 ns slow in every mode, 0.401 ns typical, 0.301 ns
  fast; insertion 4.543 ns slow in func_w, 4.557 ns in func_n, 4.212 ns in shift.
* Targets (flat-14): pass; utilization at the floorplan 52.3% at both levels (68.4% and 72.5%
  final), channels 24.96 um between partitions.
* ``core_clk_out`` insertion (``scripts/clock_out_latency.tcl``): 0.955 ns slow, 0.599 ns typical,
  0.394 ns fast in func_w; 0.969, 0.608 and 0.399 ns in func_n.

Against engine-route-19: setup +0.1600 ns against +0.1954 ns, hold +0.0659 ns against
+0.0848 ns, skew 0.571 ns against 0.592 ns, power 258.4 mW against 258.6 mW. The layout picture
is ``engine-route-20_final.png``.
