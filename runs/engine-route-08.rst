engine-route-08: the top rebuilt from the tree with the shift balance mended
============================================================================

engine-route-07's build tree, copied, with its top rebuilt from the tree stage at b189f02 by
``make -j2 engine-final`` (7 threads a stage): the shift balance's search stops at inverters, and
the top's ECO repairs hold with a margin of 0.12 ns (298de36). Synthesis, placement and the
partition are engine-route-07's.

Flow figures
------------

* Tree: as engine-route-07's (partition pins at 3.029 to 3.060 ns, target 5.418 ns, 844 padding
  buffers); ``u_clocks.u_apb_test_mux.enable1_q`` keeps its inverter on ``scan_clk`` in the
  tree's database. Shift balance: 1 delay cell on the APB side, 1 or 2 on each partition's
  ``scan_clk`` pin. After the tree: setup -0.06 ns, TNS -0.10 ns.
* Global route: setup -0.212 ns (one endpoint), hold -0.164 ns slow and -0.144 ns fast; no
  overflow.
* Detailed route: no violation after antenna repair.
* ECO: setup repair resized 99 cells and ended at -0.061 ns; hold repair added 453 buffers to
  reach +0.120 ns (19 at the margin of 0.03 ns in engine-route-07). Routed again:

.. code-block:: text

   func_w routed, parasitics extracted, clocks propagated
   slow  setup WNS   -0.041 ns  TNS    -0.041 ns  hold WNS    0.032 ns
   fast  setup WNS    2.611 ns  TNS     0.000 ns  hold WNS   -0.055 ns

Sign-off (partial)
------------------

Two ``signoff run --only`` runs, the first with ``--record``, which wrote the top's first row of
``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv        6 of 6 items: every register's clock and edge as synthesized
   PASS  parasitics, corners
   OPEN  slack        setup -0.0413 ns, u_reencap.cut_state_q[0] to _77675_/D, 1 of 21,457
                      endpoints at the slow corner in func_w; hold -0.0549 ns (fast) and
                      -0.0389 ns (typical), u_store.u_pktbuf.bank_data_q[244] to
                      g_bank[3].u_bank.u_macro/A_DIN[52], 3 and 2 endpoints, every mode
   OPEN  electrical   u_clocks.u_core_test_mux.u_or/X drives 9 loads (at most 8)

   OPEN  clocks       clock slew 250.4 ps at u_reencap.read_open_q/CLK (typical, 3 pins); in
                      shift 857.8 ps at u_clocks.u_core_test_mux.enable1_q/CLK (8 pins) and
                      scan_clk port registers spread 1.291 ns (at most 1.2)
   PASS  exceptions, constrained, sdc

The equivalence miss of engine-route-07 is gone. The bank hold miss stayed: the repair read
+0.120 ns at the fast corner and the routed layout -0.055 ns, against +0.031 and -0.061 ns with
the smaller margin, so the margin is not the cause. The missing endpoints are all data inputs
of the fourth bank, whose clock passes its own gate and six padding buffers; they moved by at
least 0.17 ns between the repair's parasitics and the routed extraction, where the rest of the
design moved little. The cause is open.

Own checks (flat-05): the flat clock tree reads insertion 6.163, 4.028 and 2.758 ns in func_w at
the slow, typical and fast corners (6.323 ns slow in func_n, 5.710 ns in shift) and core skew
1.313, 0.933 and 0.669 ns in every mode, against 5.1 and 0.6 ns. Flat timing in func_w and
func_n: setup -0.079 ns at the slow corner (5 endpoints, the partitions' own miss and the top's),
hold -0.055 ns fast and -0.039 ns typical (the bank inputs); shift at the slow corner meets
(hold +0.032 ns). Its shift sessions at the typical and fast corners had not finished when this
was written.

DRC, LVS, antenna, power, IR drop, the benches, the RTL comparison, crossings, the four-state
check, the scan shift simulation and idle power did not run on this layout; engine-route-07's
runs give those figures.
