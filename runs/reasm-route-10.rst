reasm-route-10: SRAM input buffers on slew in every ECO round
============================================================

reasm-route-09's build tree rebuilt from the ECO stage with the scripts of ba8515c (4 threads a
stage, beside other runs): the same tree and routing (reasm-route-07's), and in the ECO the SRAM
inputs that are farther than 400 um from their driver or over 0.45 ns of slew get a buffer beside
the pin, in the first round and again ahead of the electrical repair of the second and third.

Flow figures
------------

* First round: 831 tie cells and 193 SRAM input buffers (16 more than reasm-route-09, on the
  packet-buffer banks' data inputs at 0.46 to 0.76 ns); no delay cell with under 0.5 ns of setup
  slack; 32 buffers in 49 nets for slew, fanout and capacitance; setup repair to +0.067 ns on
  its figures; 1 hold buffer, then 2 in the shift pass.
* Second round: setup -0.15 ns, hold +0.06 ns on the extraction; no SRAM input over the tests;
  163 slew buffers in 176 nets; setup repair to +0.107 ns; 361 nets changed.
* Third round: setup +0.09 ns, hold +0.06 ns; 9 slew buffers in 21 nets; 30 nets changed; routed
  clean, no antenna violation.

.. code-block:: text

   func_w routed, parasitics extracted, clocks propagated
   slow  setup WNS    0.103 ns  TNS     0.000 ns  hold WNS    0.088 ns
   fast  setup WNS    1.956 ns  TNS     0.000 ns  hold WNS    0.057 ns

Sign-off (partial)
------------------

``signoff run --only parasitics,corners,slack,electrical,clocks`` (6 threads):

.. code-block:: text

   PASS  parasitics, corners, clocks
   PASS  slack        63 of 63 items: setup +0.0929 ns, hold +0.0569 ns, every mode and corner
   FAIL  electrical   every slew, capacitance and fanout item passes (28 of 29); the check fails
                      only on the pending row of reasm-route-09's write enable, which nothing
                      fails under any more

The write enable that reasm-route-09 left at 0.608 ns now meets. A whole ``signoff run`` on this
tree (4 threads, with the pending rows as they stood before this run, so electrical fails there
the same way) had passed design, size, structure, placement and crossings when this record was
written; its remaining checks had not finished, so this partition's DRC, LVS, antenna, power, IR,
bench and gate-level results are not known here. The pending row is removed with this record.
The top was not built on this partition.
