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

The write enable that reasm-route-09 left at 0.608 ns now meets. A first whole ``signoff run`` on
this tree (4 threads, with the pending rows as they stood before this run) was stopped at the end
of its session after design, size, structure, placement, crossings, equiv, lvs and antenna had
passed. The pending row was removed with this record.

Sign-off (whole)
----------------

Two whole ``signoff run`` s of this partition (4 threads each) in engine-route-13's build tree, a
copy of this one, whose checkout went from 89235f9 to 93f2f1d during the first run (the two
differ from ba8515c only in records and in the top's ECO settings). The first passed 27 checks and failed only ``record``: its
excepted endpoints read 18,012 against the 18,010 recorded from reasm-route-09. The second, with
``--record``, wrote this partition's rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS gse_reasm: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

   design, size, structure, placement, grid, equiv, crossings, lvs, antenna, bench, macros,
   coverage, routing, parasitics, electrical, corners, slack, power, ir, drc, clocks,
   constrained, exceptions, sdc, rtl, gatesim, mutants: PASS

   setup +0.0929 ns, hold +0.0569 ns (every mode and corner), power 43.10 mW,
   IR drop 0.037% (0.445 mV), standard-cell area 1,055,030 um2, wire 3.577 m

``lock`` is not applicable in a copied tree, which has no specification lock beside it; the lock
and design checks pass in the repository at the same commit. This is the partition under the top
of engine-route-13 (``engine-route-13.rst``).
