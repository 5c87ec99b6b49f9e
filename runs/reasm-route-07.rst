reasm-route-07: the partition's entry gate on its clock pin, and the ECO's second round
========================================================================================

engine-route-08's partition build tree (the placement of reasm-route-06), copied, and rebuilt
from the tree stage with the scripts of 1ff22ed (7 threads a stage): the entry gate takes its
clock from the ``core_clk`` pin's net (``flow/gse_reasm/post_cts.tcl``), the ECO repairs slew with
a margin of 40%, and the ECO's second round (``flow/scripts/eco2.tcl``) repairs setup and hold
once more on the routed extraction. The stages up to the first ECO round ran once; a trial of the
second round that kept most wires was stopped (eco-trial-02), and the round of 1ff22ed, GDS and
views followed. Then one whole ``signoff run`` with ``--record``.

Flow figures
------------

* Tree: the entry gate moved 2 buffers up to ``core_clk``, and the delay chain that balances the
  ungated registers lost 2 more of its 22 buffers.
* Global route: setup -0.008 ns, hold +0.052 ns.
* ECO, first round: 59 buffers for slew and fanout, setup repair stopped at +0.067 ns on its own
  figures with the margin of 0.5 ns, 1 hold buffer; the shift pass added 101. Routed again: setup
  -0.137 ns (``u_context.beat_data[21]`` to ``u_context.wb_data_q[216]``).
* ECO, second round: 24 endpoints under the 0.05 ns margin, 3 cells resized, +0.148 ns on its
  figures; no hold miss. Routed again in 17 minutes, clean.

Clock latency at the slow corner, routed and extracted, from the ``core_clk`` pin:

========================  =======  =======  =======
run                       least    mean     most
========================  =======  =======  =======
reasm-route-06            2.377    2.574    2.977
reasm-route-07            2.135    2.361    2.625
========================  =======  =======  =======

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN gse_reasm (not signed off): 25 passed; open: slack, electrical

* slack: setup -0.1835 ns at the slow corner in func_w, 3 of 17,541 endpoints, -0.391 ns in all,
  ``u_context.cur_crc_q[27]`` to ``u_context.wb_data_q[216]``. The path runs through two
  sg13g2_xnor2_1 cells that drive 0.132 pF (1.69 ns slew, 1.40 ns) and 0.076 pF (0.99 ns): the
  CRC logic of the context stage spread over the core. Every other mode and corner meets; hold
  +0.064 ns (fast, shift). reasm-route-06 missed by 0.0786 ns on ``u_egress.link_query_cell``,
  which now meets.
* electrical: ``u_context.u_table1.u_macro/A_BM[3]`` 0.622 ns against 0.595 ns at the slow
  corner, 0.557 ns against 0.476 ns typical and 0.4925 ns against 0.38 ns fast: an
  ``sg13g2_tiehi`` 425 um from the pin drives it. ``u_buffer.g_bank[1].u_bank.u_macro/A_WEN``
  0.600 ns against 0.595 ns at the slow corner, from an sg13g2_buf_8 628 um away. The five data
  inputs of reasm-route-06 now meet.
* Passed: equivalence, placement, antenna, LVS, crossings, routing, parasitics, corners, power
  (43.08 mW), bench (16 items; 12,367 and 6,396 Mb/s), grid, exceptions, clocks (slew 62 ps),
  constraints, SDC, coverage (99.3% lines, 97.3% branches), IR drop (0.041%, 0.49 mV), macros,
  gate-level simulation, RTL comparison, DRC and mutants.

The record row of ``runs/signoff.csv`` for the partition is this run's.
