reasm-route-09: far SRAM inputs buffered and a third ECO round
=============================================================

reasm-route-08's build tree rebuilt from the ECO stage with the scripts of 795fb08 (7 threads a
stage): the tree and routing stages of reasm-route-07, then the ECO's first round with the tie
cells and a buffer beside each SRAM input more than 400 um from its driver, the second round with
its slew repair, and the same round once more on the second round's routed database
(``12_eco3.odb``), which the finish takes. Eco, both later rounds, finish and views took 38
minutes.

Flow figures
------------

* ECO, first round: 831 tie cells and 177 SRAM input buffers (the context tables' address,
  write enable, chip enable and data inputs 600 to 800 um from their drivers among them); 42
  buffers in 65 nets for slew, fanout and capacitance; setup from -0.14 ns to +0.067 ns on its
  figures (40 cells resized, 15 buffers); 1 hold buffer, then 2 in the shift pass.
* Second round, on that routed extraction: setup -0.14 ns, hold +0.06 ns; the slew repair
  inserted 178 buffers in 194 nets (229 slew violations against its 1.0 ns limit and the
  libraries' limits less 10%); setup repair to +0.008 ns, short of its 0.05 ns margin; 396 nets
  changed, routed again.
* Third round, on the second round's routed extraction: setup -0.01 ns (against -0.356 ns in
  the same place of reasm-route-08), hold +0.07 ns; 7 slew buffers in 23 nets; setup repair to
  +0.133 ns (2 cells resized); 22 nets changed, routed again.

.. code-block:: text

   func_w routed, parasitics extracted, clocks propagated
   slow  setup WNS    0.163 ns  TNS     0.000 ns  hold WNS    0.097 ns
   fast  setup WNS    1.957 ns  TNS     0.000 ns  hold WNS    0.069 ns

Sign-off (whole)
----------------

``signoff run signoff/gse_reasm.toml -j 7 --record`` on this tree, which wrote the partition's
rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  design, size, structure, lvs, antenna, equiv, crossings, placement, bench, coverage,
         routing, grid, parasitics, corners, exceptions, clocks, constrained, sdc, macros,
         power (43.11 mW), ir, drc, rtl, gatesim, mutants                      (25)
   FAIL  slack        every mode and corner meets: setup +0.0932 ns, hold +0.0693 ns; the
                      check fails only on the pending row of reasm-route-07's setup miss, which
                      nothing fails under any more
   OPEN  electrical   u_buffer.g_bank[1].u_bank.u_macro/A_WEN slew 0.608 ns against 0.5952 ns
                      at the slow corner in every mode
   N/A   lock (no lock beside this build tree; compared in the checkout), frozen, rebuilt,
         levels, goals, faults, record

Setup meets at a level for the first time since routing began (reasm-route-04 to -08 missed by
1.119, 0.389, 0.0786, 0.183 and 0.356 ns). The write enable sits 320 um from an
``sg13g2_buf_2`` on a 0.136 pF wire, under the first round's distance test; the flow's own
extraction of the final database reads the same 0.608 ns, and neither later round's electrical
repair changed it. ba8515c adds a slew test (0.45 ns) to the SRAM input buffers and runs them in
every round.
