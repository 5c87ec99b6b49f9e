engine-route-10: the clock root, far-pin buffers and the ECO's second round on reasm-route-07
=============================================================================================

engine-route-08's top build tree (synthesis and placement of engine-route-07), copied, with the
partition of reasm-route-07 and its views, and the top rebuilt from the tree stage with the
scripts of 1ff22ed (7 threads a stage). The second ECO round first stopped at its final
placement check (two resized cells that it had locked overlapped their neighbours, DPL-0033);
9830632 leaves resized cells free, and the round ran again from the first round's database.

Flow figures
------------

* Tree, estimated from placement: 47 far clock pins buffered; partition pins at 2.149 to
  2.172 ns; the partitions' registers, from the views, at 4.376 ns; 1,010 padding buffers; the
  top's registers at a mean of 4.333 ns after repair.
* Global route: setup -0.313 ns (TNS -0.362 ns), hold -0.063 ns slow and -0.092 ns fast.
* ECO, first round: setup repair stopped at -0.326 ns (``_77679_/D``), 695 hold buffers to
  +0.120 ns on its own figures, 3 in the shift pass. Routed again: setup -0.29 ns, hold +0.01 ns.
* ECO, second round on that extraction: 73 endpoints under its 0.05 ns margin, 7 cells resized
  (+0.037 ns on its figures, not all repaired), 2 hold buffers at packet-buffer data inputs.
  Routed again, clean after two antenna rounds:

.. code-block:: text

   func_w routed, parasitics extracted, clocks propagated
   slow  setup WNS   -0.040 ns  TNS    -0.116 ns  hold WNS    0.268 ns
   fast  setup WNS    2.356 ns  TNS     0.000 ns  hold WNS    0.086 ns

Sign-off (partial)
------------------

Two ``signoff run --only`` runs, the first with ``--record``, which wrote the top's rows of
``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv, parasitics, corners, exceptions, constrained, sdc
   OPEN  slack        setup -0.2750 ns at the slow corner in func_w, mod_tready to
                      u_reencap.mod_tdata[25], 50 of 21,461 endpoints, -6.637 ns in all;
                      hold met in every mode and corner (+0.070 ns, fast, shift)
   OPEN  electrical   u_store.u_pktbuf.g_bank[2].u_bank.u_macro/A_DIN[11] slew 0.663 ns
                      against 0.595 ns at the slow corner; no fanout miss
   OPEN  clocks       func_w and func_n: core_fast_clk and core_slow_clk drive 4 registers
                      with no tree between; clock slew 159.2 ps against 150 ps at
                      u_clocks.u_core_test_mux.stage0_q/CLK (typical, 4 pins); shift passes
   OPEN  levels       the partition's run (reasm-route-07) is open

Against engine-route-08: the packet-buffer hold miss is gone (-0.055 to +0.070 ns), and with it
the mux output's fanout of 9, the 250 ps slew at ``u_reencap.read_open_q``, the 858 ps slew in
shift behind the shared inverter and the scan_clk port spread (1.291 ns against 1.2 ns). The
two new clock misses come from the clock root itself: the mux flops moved with their gates onto
the clock ports' nets and the rate mux's OR gate (7 loads, 0.25 ns slew at the slow corner);
they want a buffer of their own beside the gate. The setup miss is a port path: ``mod_tready``
arrives half a period after the registers' mean clock, passes a hold delay cell
(``hold33588``, sg13g2_dlygate4sd3_1, 0.75 ns) and a buffer tree to the re-encapsulator's
``mod_tdata`` registers; the flow's own final report reads -0.040 ns. Inside the top, the worst
internal path of the global route stage (``u_reencap.room_q[1]`` to ``_77683_``) has its capture
register 0.87 ns before its launch register in the same gated tree, on the tree builder's branch
that runs 2 mm behind ``wire29487``.

Flat clock tree (own check, flat-07)
------------------------------------

``make -f scripts/signoff_checks.mk clock-tree`` on this top and the partition of reasm-route-07:

======  ======  ==============  ==============
mode    corner  insertion (ns)  core skew (ns)
======  ======  ==============  ==============
func_w  slow    4.649           0.906
func_w  typ     3.019           0.634
func_w  fast    2.085           0.466
func_n  slow    4.649           0.906
func_n  typ     3.020           0.634
func_n  fast    2.085           0.466
shift   slow    4.725           0.906
shift   typ     3.094           0.634
shift   fast    2.161           0.466
======  ======  ==============  ==============

At the slow corner in func_w the top's registers spread from 3.743 ns
(``u_reencap.evt_reencap[1]``) to 4.591 ns, and each partition 0.473 ns; the latest register is
``u_reasm1/gate_enable_q`` at 4.649 ns. Insertion meets 5.1 ns in every mode (0.375 ns to spare in
shift); skew meets 0.6 ns at the fast corner only.

Not run on this layout: the whole ``signoff run`` (DRC, LVS, antenna, power, IR drop, the
benches, crossings and the rest), flat timing, the four-state check, the scan shift simulation
and idle power. ``engine-route-10_final.png`` is its layout picture.
