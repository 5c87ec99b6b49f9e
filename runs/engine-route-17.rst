engine-route-17: engine-route-15 with a third ECO round that buffers the slow drivers of failing paths
======================================================================================================

A copy of engine-route-15's tree (partition of reasm-route-10; the top's tree, global route and
route of engine-route-13; the ECO's first and second rounds of engine-route-15), with the third
round of 4224c0f run on the second round's database (6 threads): ``ECO_THIRD_ROUND = 1`` and
``SLOW_DRIVER_ROUNDS = 3``, as the top's configuration now sets them. The stamps of the ECO's
earlier rounds were renewed by hand, since their scripts changed after they ran (2f76126,
4224c0f) in steps that did not act on this database: no delay cell stood on a critical path in
engine-route-15's first round, and its second round does not buffer slow drivers.

Flow figures
------------

* Third round, on the routed extraction: setup -0.05 ns, hold +0.07 ns; 25 buffers in 30 nets
  for slew (29 violations at 1.5 ns), fanout and capacitance, 10 cells resized; the slow-driver
  step put one sg13g2_buf_8 beside ``_51126_/Y`` (1.168 ns) and ``_77384_/Y`` (1.294 ns); setup
  repair then found nothing under its 0.05 ns margin, with and without buffering, and hold
  repair nothing under 0.03 ns; 78 nets changed. The shift pass found 6 endpoints (the worst
  ``u_store.u_pktbuf.g_bank[3]``'s SRAM input ``A_DIN[3]``) and mended them to +0.08 ns without a
  cell. Routed clean with one antenna repair (11 nets), 42 minutes for the round's routing.

.. code-block:: text

   func_w routed, parasitics extracted, clocks propagated (flow's final report)
   slow  setup WNS    0.199 ns  TNS     0.000 ns  hold WNS    0.147 ns
   fast  setup WNS    2.544 ns  TNS     0.000 ns  hold WNS   -0.011 ns

The one hold miss is ``u_store.u_pktbuf.bank_data_q[190]`` into a data input of ``g_bank[2]``'s
SRAM at the fast corner: the round repaired hold to its 0.03 ns margin on estimates, and the
reroute moved the SRAM's capture clock, as the first round's did on engine-route-07 (where the
first round's margin became 0.12 ns for that reason); the later rounds keep 0.03 ns.

Sign-off (whole)
----------------

``signoff run signoff/gse_engine.toml --record`` (8 threads), with the partition's whole run of
reasm-route-10 under the same tree and the pending rows of dd1d22f. 93 minutes; it wrote the top's
rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  design, size, structure, placement, equiv, grid, crossings, antenna, coverage, lvs,
         bench (21 items), parasitics, electrical, corners, exceptions, clocks, constrained, sdc,
         routing, macros, gatesim, power (258.52 mW with each partition at its own run's
         43.1 mW), ir (VDD 0.13%, VSS 0.15%), rtl, mutants, drc, levels, goals
   OPEN  slack        hold -0.0105 ns at the fast corner in func_w, func_n and shift,
                      u_store.u_pktbuf.bank_data_q[190] to g_bank[2]'s SRAM A_DIN[62], 1 endpoint
   SIGNOFF OPEN gse_engine (not signed off): 28 passed; open: slack; not applicable: lock,
   frozen, rebuilt, faults, record

``lock`` is not applicable in the copied tree; the lock and design checks pass in the repository.

Worst path per mode and corner, in ns:

======  ======  =======  ==========================================  =======  ==============================================
Mode    Corner  Setup    Setup path                                  Hold     Hold path
======  ======  =======  ==========================================  =======  ==============================================
func_w  slow    +0.1986  g_bank[3]'s SRAM to its read_data[61]       +0.1472  bank_data_q[190] to g_bank[2]'s SRAM
func_w  typ     +1.8565  mod_tready to u_reencap.mod_tdata[24]       +0.0311  the same
func_w  fast    +2.6186  mod_tready to u_reencap.mod_tdata[24]       -0.0105  the same
func_n  slow    +1.2671  u_rate_mux.enable0_q to its gate            +0.1472  as func_w
func_n  fast    +3.0111  u_rate_mux.enable0_q to its gate            -0.0105  as func_w
shift   slow    +15.477  mod_tready to u_reencap.mod_tdata[24]       +0.1472  as func_w
shift   fast    +17.522  mod_tready to u_reencap.mod_tdata[24]       -0.0105  as func_w
======  ======  =======  ==========================================  =======  ==============================================

Against engine-route-15: setup from -0.0490 ns to +0.1986 ns, with the re-encapsulator's path
met; hold from +0.055 ns to -0.0105 ns on one SRAM data input. The later rounds' hold margin of
0.03 ns (``ECO2_HOLD_MARGIN``) is below what a reroute moves an SRAM's capture clock at the top;
the first round keeps 0.12 ns there for that reason. Not yet changed or run: a larger margin at
the SRAM inputs in the later rounds.

Own checks on this top with reasm-route-10: the four-state check passes (xcheck-06, 1,200 samples
over 5 us after reset); the scan shift simulation passes on all 20 chains (scan-sim-06); flat
timing fails (flat-10): setup met (+0.103 ns at the slow corner, inside the partitions), hold
-0.011 ns at the fast corner in func_w and func_n (the SRAM input above), and in shift -0.146 ns
at the fast corner inside the partitions, from the carrier side to the core side, under the
coarse shift balance of this top's tree stage; the flat clock tree check fails by 8 ps (core skew
0.608 ns at the slow corner in every mode, 0.453 ns typical, 0.352 ns fast; insertion 4.550 ns
slow). ``core_clk_out`` insertion (``scripts/clock_out_latency.tcl``): 0.959 ns slow, 0.602 ns
typical, 0.397 ns fast in func_w; 0.959, 0.603 and 0.397 ns in func_n. Idle power did not run on
this top.
