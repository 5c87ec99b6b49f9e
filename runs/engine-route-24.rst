engine-route-24: the top of the repaired RTL, routed with a round of useful skew
================================================================================

engine-route-23's build (a fresh clone's folder, 10 threads) taken forward from its stamps: ECO
round 2 again from its start at d799f6a (setup repair without buffering or buffer removal), round
3, and round 4 at 0b475a0. The comment-only RTL change of 598c2f6 synthesized again to netlists
equal to those laid out, so no other stage ran again.

Flow figures
------------

The rounds' own figures, func_w at the slow corner on the routed extraction of the round before,
with the nets that the round changes estimated:

.. code-block:: text

   Round 2  start: setup -0.81 ns, hold +0.01 ns; 130 slew buffers, 22 cells upsized,
            9 hold buffers; 413 nets changed; routed with 0 violations
   Round 3  start: setup -0.42 ns, hold +0.05 ns; 24 slew buffers, 5 slow drivers buffered,
            16 cells upsized; its setup pass ended at -0.621 ns on estimates; 120 nets changed
   Round 4  start: setup -0.38 ns, hold +0.07 ns (50 endpoints under +0.05 ns, worst
            u_reencap.cut_state_q[0] to _83466_)
            useful skew: 75 sg13g2_buf_4 ahead of 48 capture clock pins; setup -0.04 ns
            3 hold buffers; SRAM inputs' worst hold 0.0709 -> 0.1322 ns; 102 nets changed

   func_w routed, parasitics extracted, clocks propagated (flow's final report)
   slow  setup WNS   -0.090 ns  TNS    -0.096 ns  hold WNS    0.167 ns
   fast  setup WNS    2.592 ns  TNS     0.000 ns  hold WNS    0.059 ns

Round 4 stopped first, before 0b475a0, at its clock pin step: ``u_clocks.u_apb_test_mux.enable1_q``
read 0.174 ns of clock slew at the slow corner against the flow's 0.170 ns and had no tree
buffer within 100 um. Such a pin now stays and is listed. The list also holds three partitions'
``scan_clk`` pins, 0.587 ns (``u_reasm0``), 0.816 ns (``u_reasm2``) and 0.508 ns (``u_reasm3``) at the
slow corner: the first round's balance buffers that drive ``u_reasm0`` and ``u_reasm3`` stand 1.3
and 1.2 mm from their pins (``clock_balance_1`` at x = 1707 um for a pin at 410 um,
``clock_balance_5`` at 3076 um for 4275 um), and ``u_reasm2``'s pin hangs on a sg13g2_buf_2
(``scan_balance_u_reasm2_2``) beside it. Only shift uses ``scan_clk``.

The routing of round 4 left two endpoints under zero on the flow's figures:
``u_store.u_pktbuf.read_pointer_q[3]`` to ``u_reencap.word_q[330]`` (-0.090 ns), where the
sg13g2_nand4_1 ``_60588_`` drives 0.074 pF at 1.34 ns of slew (1.16 ns of the path), under the
rounds' 1.5 ns slew limit, and ``_83466_`` (-0.006 ns). Neither was under +0.05 ns when round 4
began, so its useful-skew step did not touch ``word_q[330]``. A sizing-only setup repair tried on
the final database without the incremental global route (a scratch session) crashed in its first
pin swap (``grt::GlobalRouter::addDirtyNet``), and no round 5 has been run.

Own checks on the final databases (flat-16)
-------------------------------------------

``make signoff-own`` in the same tree, with reasm-route-13's partition:

* Targets: pass (targets check).
* Flat timing: **fail**. func_w at the slow corner, setup -1.482 ns (TNS -7.436 ns, 11 endpoints),
  all on paths from ``u_reasm1/u_egress.egr_req_length[4]`` to ``u_store.u_xbar.req_pages[*]``;
  shift, hold -0.229 ns slow, -0.192 ns typical, -0.213 ns fast (15 to 20 endpoints). func_n and
  the other func_w corners pass (func_w typical setup +1.709 ns, fast hold +0.059 ns).
* Flat clock tree: **fail**. Core skew 1.091 ns slow, 0.731 ns typical, 0.515 ns fast in func_w
  and func_n, against 0.6 ns: the top's registers span 3.869 ns (``u_reencap.prefix_valid_q``) to
  4.960 ns (``u_store.u_pktbuf.queue_data_q[500]``) at the slow corner, the partitions' 4.134 to
  4.671 ns. Insertion 4.960 ns slow (limit 5.1 ns).

The worst flat path, at the slow corner::

  u_reasm1/u_egress.egr_req_length[4]/CLK        4.709   (the partition's own tree)
  u_reasm1/output32141/X                          5.497
  hold44722  sg13g2_dlygate4sd3_1   0.811 ns       6.308
  hold44723  sg13g2_dlygate4sd3_1   0.927 ns       7.449
  hold44724  sg13g2_dlygate4sd3_1   0.967 ns       8.685
  u_store.u_xbar.req_pages[11]/D                 13.606   required 12.124, slack -1.482

Cause
-----

The partition's timing views of this layout were written from ``constraints/gse_reasm/views.sdc``
(the views of every mode), which, unlike the modes' SDCs, never reaches the sign-off helper that
propagates the clocks, and ``views.tcl`` did not propagate them itself. Every arc therefore
counted from ideal clocks: the clock-to-output of ``egr_req_length[4]`` read 0.64 ns at the slow
corner, where the same database with propagated clocks reads 2.89 ns. The top's tree, its
balance and every repair from the tree stage on saw each partition output launched 2.25 ns early
and each partition input captured 2.25 ns early (setup pessimistic, hold optimistic there): the hold repairs strung delay cells on the outputs
that only the views showed short, the balance set the top's registers against the partitions'
pins rather than their registers, and the flow's own figures (-0.090 ns) could not show either.
cb33a8d propagates the clocks in ``views.tcl`` and stops if one is still ideal (seen failing on
the script without the propagation). The partition's layout and sign-off stand; its views and the
top from its tree stage on must be built again.

Sign-off
--------

``signoff run signoff/gse_engine.toml -D tree=build -j 5 --record`` at 0b475a0 in the same tree,
beside the own checks. It times each partition by its Liberty view as given (``timed by the
project's Liberty views as given, not flat: gse_reasm``), so it saw the flow's figure and not the
flat one:

.. code-block:: text

   FAIL  slack        62 of 63 items passed
         fail setup/func_w/slow_1p08V_125C: -0.090055 ns (at least 0),
         u_store.u_pktbuf.read_pointer_q[3]$_DFFE_PN0P_/Q to u_reencap.word_q[330]$_DFF_PN0_/D;
         2 of 25665 endpoints miss, by 0.09576 ns in all

The run ends in SIGNOFF FAIL after 112 minutes: 28 checks pass (lock, design, size, structure,
antenna, placement, grid, lvs, equiv, crossings, coverage, bench 21 of 21, electrical, parasitics,
corners, routing, power 265.19 mW, macros, exceptions, clocks, sdc, constrained, ir, gatesim, drc,
rtl, mutants, goals), and two fail, ``slack`` above and ``levels``::

  fail gse_reasm: build/signoff/gse_reasm/report.json says PASS, but changed since:
  rtl/gse_reasm.sv, rtl/gse_engine.sv

The partition's passing run was made at d799f6a, before 598c2f6 changed comments in those two
files. IR drop: 0.13% on VDD (1.62 mV) and 0.10% on VSS (1.22 mV). Figures: setup -0.090055 ns,
hold +0.058788 ns, 55,114 synthesized cells, 1,578,500 um2 of standard cells, 6.97 m of wire.
The run wrote its figures into the tree's copy of ``runs/signoff.csv``; they were not committed,
and the committed top rows remain engine-route-21's.

Own checks: idle-power-09, 8.7% of the workload's power (24.84 of 286.63 mW, standard cells,
typical corner, final netlists with parasitics); xcheck-11, no unknown control output (1,200
samples over 5 us after reset); scan-sim-11, the partition's 4 chains pass (3,002 shift cycles),
and the top's 20 chains had not finished.

