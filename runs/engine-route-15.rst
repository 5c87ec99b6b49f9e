engine-route-15: engine-route-13's routed top with the ECO rebuilt (pin cells at the pin's edge, a shift pass in the second round)
===============================================================================================================================

A build tree of its own, with the partition of reasm-route-10 and its views, and the top of
engine-route-13 up to its detailed route (tree, global route and route with the scripts of
93f2f1d, 6 threads a stage). The ECO was rebuilt from the routed database: its first round with
the pin cells placed at the macro edge that holds the pin (62fd49f) and the names of 2cf1a9e; its
second round at 3aeb6d6, with the rebuffer chain removal of 4673565 and, new in this run, a hold
pass in the shift mode before its routing. The tree stage is engine-route-13's, so the partitions'
scan_clk pins carry the coarse shift balance of 93f2f1d.

Flow figures
------------

* ECO, first round, on the routed extraction: setup -0.29 ns, hold -0.09 ns. Clock balance as on
  engine-route-13 (partition pins at 1.892 to 2.057 ns, 3 padding buffers, 19 in the top's tree).
  118 tie cells and 70 SRAM input buffers, now beside their pins; 35 buffers in 104 nets for slew,
  fanout and capacitance; setup repair stopped at -0.069 ns on its figures (96 cells resized);
  1,059 hold buffers; the shift pass 2 cells (hold -0.17 ns before it, +0.08 ns after). The
  shift pass and the detailed route with two antenna repairs took 41 minutes; routed clean.
* ECO, second round: setup -0.07 ns, hold +0.04 ns on the extraction; 2 SRAM input buffers; 124
  buffers in 151 nets for slew (183 violations at 1.5 ns), fanout and capacitance; the buffering
  setup repair reached +0.058 ns on its figures with 5 buffers and strung no rebuffer chain; the
  pass without buffering stopped at -0.033 ns (RSZ-0062); 310 nets changed. Its shift pass found
  95 endpoints at up to -0.32 ns of shift hold and mended them (+0.08 ns). Routed clean with three
  antenna repairs.

.. code-block:: text

   func_w routed, parasitics extracted, clocks propagated (flow's final report)
   slow  setup WNS   -0.049 ns  TNS    -0.049 ns  hold WNS    0.203 ns
   fast  setup WNS    2.553 ns  TNS     0.000 ns  hold WNS    0.074 ns

Sign-off (whole)
----------------

``signoff run signoff/gse_engine.toml`` (8 threads), with the partition's whole run of
reasm-route-10 under the same tree and the pending rows of engine-route-13. 87 minutes.

.. code-block:: text

   PASS  design, size, structure, placement, equiv, antenna, bench (21 items), crossings, lvs,
         parasitics, corners, grid, clocks, constrained, exceptions, sdc, power (258.48 mW with
         each partition at its own run's 43.1 mW), coverage, macros, ir (VDD 0.13%, VSS 0.15%),
         routing, gatesim, rtl, mutants, drc, goals
   OPEN  slack        setup -0.0490 ns at the slow corner in func_w,
                      u_reencap.cut_state_q[0] to _77675_/D, 1 of 21,458 endpoints
   FAIL  electrical   every item passes; the pending row of engine-route-13's SRAM input slew
                      no longer fails, and the run asks for the row to go
   FAIL  levels       the levels item passes; the same for engine-route-13's pending row
   SIGNOFF FAIL gse_engine (not signed off): 26 passed; failed: electrical, levels; open: slack

It is the first top since engine-route-07 whose whole run ended, and the first whose levels and
DRC checks are seen to pass with the routed partition of reasm-route-10. The two FAIL lines are
pending rows that no longer fail; they were removed for the next run.

Worst path per mode and corner, in ns:

======  ======  =======  ========================================  =======  ================================================
Mode    Corner  Setup    Setup path                                Hold     Hold path
======  ======  =======  ========================================  =======  ================================================
func_w  slow    -0.0490  u_reencap.cut_state_q[0] to _77675_       +0.2027  bank_data_q[199] to g_bank[3]'s SRAM
func_w  typ     +1.8641  mod_tready to u_reencap.mod_tdata[25]     +0.1217  bank_data_q[195] to g_bank[3]'s SRAM
func_w  fast    +2.6215  mod_tready to u_reencap.mod_tdata[25]     +0.0740  u_store.u_xbar.slot_data_q[341] to [533]
func_n  slow    +1.1591  u_rate_mux.enable0_q to its gate          +0.2027  as func_w
func_n  fast    +2.9797  u_rate_mux.enable0_q to its gate          +0.0740  as func_w
shift   slow    +15.461  mod_tready to u_reencap.mod_tdata[23]     +0.2027  as func_w
shift   fast    +17.525  mod_tready to u_reencap.mod_tdata[25]     +0.0551  u_apb_regs.field_index_q[2] to loaded_q
======  ======  =======  ========================================  =======  ================================================

Against engine-route-13: setup from -0.2845 ns on 4 endpoints to -0.0490 ns on 1, shift hold from
-0.0229 ns to +0.0551 ns, and the SRAM data input slew from 0.766 ns to within every limit. The
remaining path runs through two nets inside the re-encapsulator whose drivers are at their
largest size and drive long wires: ``_51126_`` (sg13g2_nand2_2, 1.168 ns of slew into 0.239 pF,
0.899 ns) and ``_77384_`` (sg13g2_a21oi_2, 1.294 ns into 0.199 pF, 0.988 ns), each followed by an
sg13g2_buf_16 far down the wire; the endpoint's setup time is 0.434 ns behind a 0.317 ns slew.
A probe on this round's database put one sg13g2_buf_8 beside each driver and read +0.200 ns
with the new nets estimated: the third round of engine-route-17.

A first third round on this database (``ECO_THIRD_ROUND=1`` at 3aeb6d6, 6 threads), with the
buffering repair alone, strung rebuffer chains, lost 28 rebuffer cells to their removal and stopped at
-0.148 ns on its own figures; it was stopped in its routing.
