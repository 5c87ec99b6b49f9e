engine-route-13: the top on reasm-route-10, with a buffering setup repair in the second ECO round
=================================================================================================

A build tree of its own, with the partition of reasm-route-10 and its views (copied), and the top's
synthesis and placement of engine-route-07 rebuilt from the tree stage (7 threads a stage): the
tree, global route, detailed route and the ECO's first round with the scripts of 93f2f1d, which
add the removal of delay cells on critical paths (2127167) and the SRAM input buffers on slew
(ba8515c) to those of engine-route-11, and let the second round's setup repair buffer at the top
(``ECO2_SETUP_REPAIR_ARGS`` empty). The second round's first start stopped after its extraction:
it found an SRAM input over the slew test and ``dbInst_create`` returned no cell for the first
round's name ``macro_inbuf_0`` (fixed in 2cf1a9e, with which the round ran again; the first round's
database was kept, since the fix leaves its names as they were).

Flow figures
------------

* Tree, estimated from placement: the top's registers at 0.295 to 4.510 ns at the slow corner
  (mean 4.216 ns); 78 buffers in 77 nets in the tree stage's electrical repair.
* Global route: setup -0.210 ns (TNS -0.210 ns), hold -0.048 ns slow and -0.074 ns fast.
* ECO, first round, on the routed extraction: setup -0.29 ns, hold -0.09 ns. Clock balance:
  partition pins at 1.892 to 2.057 ns, 3 padding buffers (u_reasm0 and u_reasm3), 19 buffers in
  the top's tree; top registers before the window from 5,859 to 789. No delay cell with less
  than 0.5 ns of setup slack. 118 tie cells and 70 SRAM input buffers; 35 buffers in 104 nets
  for slew, fanout and capacitance; setup repair stopped at -0.069 ns on its figures (96 cells
  resized, RSZ-0062); 1,047 hold buffers; 2 in the shift pass. The detailed route took three
  antenna rounds, and in the reroute after the first one a pass stood at 20% from 02:36 to
  about 03:20, as on engine-route-11; 1 antenna violation was left after the last round.
* ECO, second round: setup -0.10 ns, hold +0.04 ns on the extraction; 47 SRAM input buffers; 132
  buffers in 159 nets for slew (182 violations at 1.5 ns), fanout and capacitance; setup repair
  with buffering to +0.053 ns on its figures (26 buffers, 1 cell resized, 3 pin swaps); 2 hold
  buffers; 436 nets changed, routed again clean with no antenna violation.

.. code-block:: text

   func_w routed, parasitics extracted, clocks propagated (flow's final report)
   slow  setup WNS   -0.284 ns  TNS    -0.742 ns  hold WNS    0.062 ns
   fast  setup WNS    2.537 ns  TNS     0.000 ns  hold WNS    0.027 ns

Sign-off (partial)
------------------

``signoff run --only parasitics,corners,slack,electrical,clocks,exceptions,constrained,sdc``
(5 threads, in a folder of its own), with the pending rows of engine-route-11; it did not write
``runs/signoff.csv``, whose top rows stay engine-route-11's:

.. code-block:: text

   PASS  parasitics, corners, clocks, constrained, exceptions, sdc
   OPEN  slack        setup -0.2845 ns at the slow corner in func_w,
                      u_reencap.cut_state_q[0] to u_reencap.rd_ready/D, 4 of 21,458 endpoints
                      (-0.7418 ns in all); hold -0.0229 ns at the fast corner in shift,
                      u_apb_regs.count_index[5] to u_counters.index_q[5]/D, 4 of 21,101
                      endpoints (-0.0513 ns in all)
   OPEN  electrical   u_store.u_pktbuf.g_bank[1].u_bank.u_macro/A_DIN[12] slew 0.7664 ns against
                      0.5952 ns at the slow corner in every mode

Worst path per mode and corner, in ns (the typical corner of func_n and shift lies between the rows shown):

======  ======  =======  =====================================  =======  ==================================================
Mode    Corner  Setup    Setup path                             Hold     Hold path
======  ======  =======  =====================================  =======  ==================================================
func_w  slow    -0.2845  u_reencap.cut_state_q[0] to rd_ready   +0.0622  bank_data_q[210] to g_bank[3]'s SRAM
func_w  typ     +1.8401  mod_tready to u_reencap.mod_tdata[24]  +0.0317  the same
func_w  fast    +2.6148  mod_tready to u_reencap.mod_tdata[24]  +0.0267  the same
func_n  slow    +1.3232  u_rate_mux.enable0_q to its gate       +0.0622  as func_w
func_n  fast    +3.0309  u_rate_mux.enable0_q to its gate       +0.0267  as func_w
shift   slow    +15.442  mod_tready to u_reencap.mod_tdata[24]  +0.0622  as func_w
shift   fast    +17.518  mod_tready to u_reencap.mod_tdata[24]  -0.0229  u_apb_regs.count_index[5] to u_counters.index_q[5]
======  ======  =======  =====================================  =======  ==================================================

Against engine-route-11 (-0.2469 ns setup on 2 endpoints, hold met at +0.0437 ns, one SRAM data
input at 0.596 ns), this top is worse on all three counts. The causes, read from the reports and
the database:

* The worst path runs through 20 ``sg13g2_buf_2`` in series (``rebuffer33880`` to
  ``rebuffer33899``) that the second round's buffering setup repair put behind ``_45572_`` inside
  the re-encapsulator: about 2.3 ns on the way to ``u_reencap.rd_ready``. The round read
  +0.053 ns on its own figures, with the new nets on placement estimates. The top's placement
  removes such chains after a buffering pass (``flow/gse_engine/rebuffer_chains.tcl``); the
  second round now does the same (4673565), not yet run in a build.
* The SRAM input buffers stood far from their pins. The SRAMs of the packet buffer are mirrored
  at the south edge with their pins on the top edge, and the pin's centre lies 0.13 um inside
  the macro, so the edge test placed every buffer beside the macro's east end; legalized, the
  first round's buffers stood up to 880 um from their pins, and the second round added 47 more in
  front of them. ``A_DIN[12]`` of ``g_bank[1]`` reads 0.766 ns. The partition's SRAM buffers and
  the tie cells at both levels went the same way. Fixed in 62fd49f (the edge is read from the
  pin's shape: at most 2.36 um from the pin over all 1,608 SRAM and partition inputs of this
  database, against up to 990.7 um before), not yet run in a build.
* The shift-mode hold miss at the fast corner is new. The second round, which routes every net
  again, repairs hold in the functional mode only; this path has not been read further.

Sign-off (whole, unfinished)
----------------------------

The whole ``signoff run`` of this top (8 threads, beside the partial one, with the partition's
whole run of reasm-route-10 under the same tree) had not ended when this record was written:

.. code-block:: text

   PASS  design, size, structure, placement, grid, antenna, equiv, crossings, lvs,
         bench (21 items), macros, power (10 items), parasitics, corners, coverage, routing,
         ir (VDD 0.13%, VSS 0.15%), gatesim, clocks, constrained, exceptions, sdc
   OPEN  slack, electrical   as in the partial run
   PASS  rtl, mutants
   not ended: drc, levels, record

Own checks on this top with reasm-route-10 (``make -f scripts/signoff_checks.mk TREE=build
flat-timing`` and the commands of ``make signoff-xcheck`` and ``make signoff-scan``): the
four-state check passes (1,200 samples over 5 us after reset); the scan shift simulation passes
(the partition's 4 chains in 2,509 shift cycles, then all 20 chains in 3,420); flat timing
fails, in func_w on this top's setup miss (-0.284 ns) and in shift on hold inside the partitions
(-0.134 ns at the fast corner on 38 endpoints, -0.107 ns typical, -0.096 ns slow): on
``u_reasm2/u_input.write_gray_q[1]`` to its synchronizer's first stage, both sides take scan_clk
and the core side's clock arrives 0.567 ns after the carrier side's. Hold across the partitions'
edges meets (+0.128 ns at the fast corner in shift). Idle power passes: 7.9% of the workload's (22.34 of 282.48 mW at the
typical corner). The flat clock tree check did not run.
