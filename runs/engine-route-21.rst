engine-route-21: the clean build's top with the clock pin move and the metal patch
===================================================================================

engine-route-20 (the top of the clean build at 0ec7d6e) failed sign-off on one register clock
pin's slew at the typical corner and one Metal2 M2.b marker. This run takes that build's tree
(a fresh clone's build folder) forward at the head's scripts, each stage from its stamp, at 10
threads:

* The round of hold alone (``eco_hold.tcl``, 0066309) runs again on the third round's routed
  database, with its new first step (``clock_pin_slew.tcl``): a register clock pin whose slew
  exceeds 0.17 ns at the slow corner moves to the nearest tree buffer that its net drives, within
  100 um. ``u_reencap.evt_reencap[1]`` (0.201 ns on the extraction) moved 38.4 um from the net of
  the branch buffer ``clkbuf_4_0__f_u_reencap.gated_clk`` to that of its leaf
  ``clkbuf_leaf_25_u_reencap.gated_clk``; no other register clock pin was over. The hold
  repair then added 3 buffers (8 nets changed), and the routing session drew every net again.
* The new routing drew the M2.b notch again in the same place, from the same wires. The finish
  stage (9c23c56) adds the top's list of metal patches (``flow/gse_engine/metal_patches.tcl``):
  one Metal2 rectangle, (3336.38, 421.14) to (3337.06, 421.585) um, on net ``_15513_``
  (``_51238_/B``), whose edges are those of the net's own wire, via and jog, so that the L between
  the wire that ends at y = 421.34 um and the one that leaves the via at 421.385 um is metal.
  The final GDS carries it (read back with KLayout).
* The GDS is written without dates (a0cc8b7's Makefile, ``gds_undated.py``). Running the
  partition's finish stage again (its script changed) gave a database equal by hash to
  reasm-route-11's and a stream that differed only in its dates, so the partition's whole
  sign-off ran again on the new stream (below).

The same session's make of the top then started the tree stage again: the partition's finish had
rewritten its abstract with the same content, and the top's copy of it, a dependency by date,
was renewed. It was stopped in detailed route. Its global-route database has the same 59,251
cells, masters, places and orientations as the routed database of the build (fill and antenna
cells aside), and the routed databases from route on were not touched; their dates were set back
in order. a0cc8b7 copies the abstract only when its content changes (seen: a renewed date on an
unchanged abstract now runs the compare alone).

Flow figures
------------

.. code-block:: text

   Round 4 (hold alone), on the third round's extraction
   worst slack min 0.04  max 0.16
   Clock pin u_reencap.evt_reencap[1]$_DFF_PN0_/CLK (0.201 ns) on net
     clknet_4_0__leaf_u_reencap.gated_clk moves to clknet_leaf_25_u_reencap.gated_clk of
     clkbuf_leaf_25_u_reencap.gated_clk, 38.4 um away
   SRAM inputs: worst hold 0.0565 ns against the margin of 0.100 ns
   Inserted 3 hold buffers; SRAM inputs after the repair: worst hold 0.1254 ns
   Register clock pins over 0.170 ns: 0
   ECO round 4: 8 nets changed

   func_w routed, parasitics extracted, clocks propagated (flow's final report)
   slow  setup WNS    0.088 ns  TNS     0.000 ns  hold WNS    0.252 ns
   fast  setup WNS    2.707 ns  TNS     0.000 ns  hold WNS    0.080 ns

Sign-off (whole)
----------------

The partition's whole run on its new stream (``signoff run signoff/gse_reasm.toml -D tree=build
-j 14``, 34 minutes): SIGNOFF PASS, 28 checks passed, ``record`` among them against
reasm-route-11's rows (setup +0.0871 ns, hold +0.0729 ns, 43.10 mW, the same figures).

The top's first whole run (``-j 11 --record``, 86 minutes) passed 27 checks and failed ``clocks``
and ``drc`` only on their pending rows, which no longer had anything to hold:

.. code-block:: text

   FAIL  clocks  21 of 22 items passed
         fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row
   FAIL  drc     3 of 4 items passed
         fail pending/rule/M2.b: nothing fails under the pending row

The rows were removed (c1ccf21), and a second whole run of the top with the rows gone judged the
same tree:

``signoff run signoff/gse_engine.toml -D tree=build -j 10 --out build/signoff/gse_engine_rerun``
(88 minutes), with the partition's whole run above under the same tree and the top's rows of
``runs/signoff.csv`` from the first run:

.. code-block:: text

   PASS  design, size, placement, structure, antenna, crossings (16 items), bench (21 items),
         lvs, parasitics, electrical (28 items), slack (63 items), corners, equiv, coverage,
         grid, clocks (21 items), constrained, exceptions, sdc, power (258.4 mW), routing,
         macros, gatesim (22 items), ir (VDD 0.126%, VSS 0.148%), rtl, mutants, drc, levels,
         record (17 items)
   SIGNOFF PASS gse_engine: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable outside the repository's own checkout; the lock and design checks pass
in the repository.

Figures (sign-off): setup +0.0882 ns (func_w, slow), hold +0.0689 ns (shift, fast), power
258.4 mW, IR 0.126% VDD and 0.148% VSS, wire length 5.944 m.

Worst path per mode and corner, in ns (sign-off):

======  ======  =======  ==============================================  =======  =================================================
Mode    Corner  Setup    Setup path                                      Hold     Hold path
======  ======  =======  ==============================================  =======  =================================================
func_w  slow    +0.0882  a u_reencap register (_77682_) to _77678_       +0.2518  u_store.u_pktbuf.bank_data_q[199] to bank 3's SRAM
func_w  typ     +1.8396  mod_tready to u_reencap.mod_tdata[25]           +0.1664  the same
func_w  fast    +2.6110  mod_tready to u_reencap.mod_tdata[25]           +0.0880  u_store.u_xbar.head_last_q[2] to slot_last_q[8]
func_n  slow    +1.2423  u_rate_mux.enable0_q to its gate                +0.2518  as func_w
func_n  typ     +2.3846  u_rate_mux.enable0_q to its gate                +0.1664  as func_w
func_n  fast    +3.0084  u_rate_mux.enable0_q to its gate                +0.0880  as func_w
shift   slow    +15.442  mod_tready to u_reencap.mod_tdata[125]          +0.2518  as func_w
shift   typ     +16.759  mod_tready to u_reencap.mod_tdata[25]           +0.1650  u_core_test_mux.stage1_q to its synced1_q
shift   fast    +17.520  mod_tready to u_reencap.mod_tdata[25]           +0.0689  scan_in[18] to u_reencap.held_q[14]
======  ======  =======  ==============================================  =======  =================================================

Own checks of the make target on this top with the partition of reasm-route-11, all passing
(``make -f scripts/signoff_checks.mk TREE=build own-checks``, the four-state check and the scan
shift simulation, run by their own commands in the same tree):

* Four-state check (xcheck-10): no control output unknown, 1,200 samples over 5 us after reset.
* Scan shift simulation (scan-sim-10): all 20 chains intact, 3,420 shift cycles; the partition
  alone, 4 chains, 2,509 shift cycles.
* Idle power (idle-power-08): 7.9% of the workload's (22.31 of 281.94 mW).
* Flat timing (flat-15), every mode and corner: func_w setup +0.088 ns slow, hold +0.073 ns
  fast; shift hold +0.009 ns fast.
* Flat clock tree (flat-15): core skew 0.519 ns slow in every mode (0.571 ns on engine-route-20,
  whose earliest core register was ``u_reencap.evt_reencap[1]`` at 3.972 ns), 0.345 ns typical,
  0.273 ns fast; insertion 4.545 ns slow in func_w, 4.551 ns in func_n, 4.216 ns in shift.
* Targets (flat-15): pass; utilization at the floorplan 52.3% at both levels (68.4% and 72.5%
  final), channels 24.96 um between partitions.
* ``core_clk_out`` insertion (``scripts/clock_out_latency.tcl``): 0.959 ns slow, 0.602 ns typical,
  0.396 ns fast in func_w; 0.965, 0.606 and 0.398 ns in func_n.

Against engine-route-20: setup +0.0882 ns against +0.1600 ns on the same worst path (the new
routing of every net), hold +0.0689 ns against +0.0659 ns, skew 0.519 ns against 0.571 ns,
power 258.4 mW in both; the typical corner's worst register clock pin slew no longer exceeds
150 ps and the M2.b marker is gone. The layout picture is ``engine-route-21_final.png``.
