engine-route-09: the top's clock root without the tree's buffers
================================================================

engine-route-08's build tree, copied, with its top rebuilt from the tree stage at 10265a1
(7 threads a stage) on the partition of reasm-route-06. The flat clock tree check of
engine-route-08 had read 6.163 ns of insertion at the slow corner against 5.1 ns, of which the
path from ``core_fast_clk`` to the partitions' ``core_clk`` pins took 3.45 ns:

.. code-block:: text

   port, two tree buffers                        0.36 ns
   rate mux gate, 140 um to its OR gate          0.47 ns   (u_gate0 lgcp_1 drove 0.073 pF)
   rate mux OR gate                              0.41 ns
   two tree buffers                              0.30 ns
   test mux gate and OR gate, 9 loads            0.75 ns   (0.178 pF, 0.565 ns slew)
   trunk, six sg13g2_buf_16 every 500 um         1.16 ns

The tree builder had also balanced three of its own dummy loads with chains of 59, 48 and 6
buffers and more, 186 in all, the last one six delay buffers ahead of the rate mux's
``core_slow_clk`` gate. ``flow/gse_engine/clock_root.tcl`` removes those chains, moves each mux
gate with its side's flops to the highest net above it within the fanout limit (the
``core_fast_clk`` and ``core_slow_clk`` ports and the rate mux's OR gate; the scan side one
buffer up), gathers the six gating cells, and gives the test mux's scan-side enable flop an inverter of its own (the APB test
mux's flop, 1.5 mm away, had shared it). ``post_cts.tcl`` puts the top's tree behind one buffer
at the test mux's OR gate, steps the trunk every 700 um, and pads the nearer partitions' trunks
to the farthest. The far-pin buffers (540b850) and the ECO's second round (1ff22ed) came after
this run.

Flow figures
------------

* Tree, estimated from placement: partition pins at 2.156 to 2.179 ns (3.029 to 3.060 ns in
  engine-route-08), the top's registers at a mean of 4.634 ns (5.459 ns); 879 padding buffers.
* Global route: setup -0.250 ns (one endpoint), hold -0.122 ns slow and -0.124 ns fast; no
  overflow.
* ECO: setup repair resized 97 cells; hold repair added 718 buffers to +0.120 ns, and the shift
  pass one more. Routed again:

.. code-block:: text

   func_w routed, parasitics extracted, clocks propagated
   slow  setup WNS    0.094 ns  TNS     0.000 ns  hold WNS    0.032 ns
   fast  setup WNS    2.564 ns  TNS     0.000 ns  hold WNS   -0.032 ns

Flat clock tree (own check, flat-06)
------------------------------------

``make -f scripts/signoff_checks.mk clock-tree`` on this top and the partition of reasm-route-06:

======  ======  ==============  ==============  =======================================
mode    corner  insertion (ns)  core skew (ns)  engine-route-08 (insertion, skew)
======  ======  ==============  ==============  =======================================
func_w  slow    5.040           1.183           6.163, 1.313
func_w  typ     3.330           0.842           4.028, 0.933
func_w  fast    2.314           0.606           2.758, 0.669
func_n  slow    5.023           1.183           6.323, 1.313
func_n  typ     3.319           0.842
func_n  fast    2.307           0.606
shift   slow    5.081           1.183           5.710, 1.313
shift   typ     3.376           0.842
shift   fast    2.367           0.606
======  ======  ==============  ==============  =======================================

Insertion meets the 5.1 ns limit in every mode at the slow corner; the check fails on skew. At
the slow corner in func_w the top's registers spread from 3.857 ns (``u_reencap.read_open_q``,
on a branch that runs 630 um from its buffer) to 4.863 ns, and each partition spreads 0.600 ns
by itself. The nearer partitions, whose trunks were padded by 0.40 ns on the estimate, now come
0.17 ns after the far ones (least 4.440 and 4.436 ns against 4.268 and 4.257 ns). The far trunks' long wires read slower on
the estimate than routed, probably from the platform's clock wire resistance (2.49 ohm/um against
0.52 ohm/um for Metal4 in the technology LEF); this was not traced further.

No ``signoff run`` judged this layout; engine-route-10 carries the same clock root with the far
pin buffers and the second ECO round on the partition of reasm-route-07.
