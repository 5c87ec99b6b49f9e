engine-route-25: the top of the repaired RTL on the partition's propagated-clock views
======================================================================================

A fresh clone's build of cb33a8d (10 threads), whose partition views are written with the clocks
propagated (``flow/scripts/views.tcl``), taken from the top's tree stage through global and
detailed routing, continued from its stamps at 1ff878f and 89701ed (records and documents only)
through ECO rounds 1 to 4, GDS and views. The partition is reasm-route-13's layout; its views were
written again at 1ff878f.

Flow figures
------------

The rounds' own figures, func_w at the slow corner on the routed extraction of the round before,
with the nets that the round changes estimated:

.. code-block:: text

   Global route: setup -0.064 ns, hold +0.041 ns, overflow 0
   Round 1  start: setup -1.06 ns, hold -0.05 ns; clock balance 8 buffers at partition pins and
            46 in the top's tree; 47 buffers for slew, capacitance and fanout; setup repair
            -0.475 -> -0.413 ns (171 cells upsized); 1,155 hold buffers
   Round 2  start: setup -0.60 ns, hold +0.01 ns; 104 slew buffers, 62 cells resized; 18 cells
            upsized; 3 hold buffers; 316 nets changed
   Round 3  start: setup -0.42 ns, hold +0.07 ns; 15 slew buffers; 1 slow driver buffered
            (_77212_/Y, 1.050 ns); 52 nets changed
   Round 4  start: setup -0.36 ns, hold +0.07 ns; useful skew: 56 sg13g2_buf_4 ahead of capture
            clock pins, setup -0.25 ns; _83466_ stops at 1 buffer, its clock within a buffer of
            the latest register arrival; 2 hold buffers; 75 nets changed

   func_w routed, parasitics extracted, clocks propagated (flow's final report)
   slow  setup WNS   -0.250 ns  TNS    -0.340 ns  hold WNS    0.164 ns
   fast  setup WNS    2.514 ns  TNS     0.000 ns  hold WNS    0.052 ns

The worst path runs inside the re-encapsulator, from ``u_reencap.cut_state_q[1]`` to ``_83466_``
(``u_reencap.cut_header[7]``). Its launch clock passes five of the tree stage's padding buffers
(``clock_pad_874`` to ``878``) behind the tree buffer ``clkbuf_3_0_0_u_reencap.gated_clk`` and
reaches the register at 4.836 ns at the slow corner with the late derate; its data path crosses
the re-encapsulator three times (wires of 0.34, 0.34 and 0.44 pF behind sg13g2_buf_16 cells) and
runs through a chain of seven buffers of one fanout tree (1.25 ns).

Sign-off
--------

``signoff run signoff/gse_engine.toml -D tree=build -j 6 --out build/signoff/gse_engine --record``
at 89701ed, 96 minutes, beside the ECO trial of engine-route-26::

  FAIL  slack        62 of 63 items passed
        fail setup/func_w/slow_1p08V_125C: -0.24988 ns (at least 0),
        u_reencap.cut_state_q[1]$_DFFE_PN0P_/Q to _83466_/D; 4 of 25664 endpoints miss, by
        0.3396 ns in all
  SIGNOFF FAIL gse_engine (not signed off): 29 passed; failed: slack; not applicable: frozen,
  rebuilt, faults, record

29 checks pass: lock, design, size, antenna, structure, placement, equiv, grid, crossings,
parasitics, electrical, corners, lvs, bench (21 of 21), routing, coverage, power (264.57 mW),
ir (0.135% on VDD, 1.62 mV; 0.102% on VSS, 1.22 mV), macros, gatesim, clocks, exceptions, sdc,
constrained, rtl, mutants, drc, levels (the partition's passing run at 1ff878f) and goals. Hold
+0.042 ns. Sign-off's slack now equals the flow's and the flat one (below), since the views carry
the partition's clock insertion. The run wrote its figures into the tree's copy of
``runs/signoff.csv``; they were not committed.

Own checks on the final databases (flat-17)
-------------------------------------------

``make -f scripts/signoff_checks.mk TREE=build own-checks`` in the same tree, with
reasm-route-13's partition:

* Targets: pass.
* Flat timing: **fail**. func_w slow setup -0.250 ns (TNS -0.340 ns, 4 endpoints), the same path
  as sign-off's; func_w and func_n pass at every other corner (func_n slow setup +0.611 ns, fast
  hold +0.034 ns). Shift: hold -0.252 ns slow, -0.194 ns typical, -0.207 ns fast (15 to 20
  endpoints), inside the partitions, worst in ``u_reasm1`` from the carrier side's
  ``u_input.write_gray_q[2]`` to the core side's ``u_input.u_write_pointer_sync.stage1_q[2]``.
  In shift both sides run on scan_clk, the carrier side through the partition's ``scan_clk``
  pin and the core side through its ``core_clk`` pin, and the partition's constraints take both
  pins at one time. On this layout, in a scratch session on its extraction (shift mode), the
  ``core_clk`` pins see scan_clk after the ``scan_clk`` pins by 0.509, 0.506, 0.120 and 0.504 ns at
  the slow corner and 0.179, 0.232, 0.144 and 0.197 ns at the fast one (``u_reasm0`` to
  ``u_reasm3``); the tree stage had left them 0.04 to 0.14 ns apart at the slow corner on placement estimates.
  The top's hold repair does not see these paths, which lie inside the partition's view.
* Flat clock tree: **fail**. Core skew 1.017 ns slow, 0.674 ns typical, 0.477 ns fast against
  0.6 ns: the top's registers span 3.899 ns (``u_reencap.prefix_valid_q``) to 4.916 ns
  (``_83474_``, behind three useful-skew buffers) at the slow corner, the partitions' 4.167 to
  4.639 ns. Insertion 4.916 ns slow (limit 5.1 ns).
* Idle power: pass, 8.7% of the workload's (24.89 of 286.01 mW, standard cells, typical corner).
* Four-state check (xcheck-12, ``make signoff-xcheck``): pass, no unknown control output (1,200
  samples over 5 us after reset).
* Scan shift simulation (scan-sim-12, ``make signoff-scan``): pass, the partition's 4 chains
  alone (3,002 shift cycles) and all 20 chains of the top (4,102), 0 bits wrong.
