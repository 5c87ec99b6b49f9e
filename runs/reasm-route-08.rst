reasm-route-08: tie cells at the SRAM pins and the second round's slew repair (failed)
=====================================================================================

reasm-route-07's build tree, copied, rebuilt from the ECO stage with the scripts of 3e81e23
(7 threads a stage): the routed database of reasm-route-07 went through the ECO's first round
with a tie cell of its own beside every SRAM constant input more than 50 um from its tie cell,
and through the second round with an electrical repair ahead of its setup repair (every net held
to 1.0 ns of slew, each library limit less 10%). Its tree and routing stages are reasm-route-07's:
their stamps differed only by a variable name that 540b850 added to the tree stage's list
(``FAR_CLOCK_PIN``, which the partition leaves empty), so their databases were kept.

Flow figures
------------

* ECO, first round: 831 tie cells added (the SRAMs' mask, BIST and spare inputs); 59 buffers in
  82 nets for slew, fanout and capacitance; setup repair from -0.14 ns to +0.067 ns on its
  figures (104 endpoints, 40 cells resized, 15 buffers); 1 hold buffer. Routed again: hold
  +0.08 ns after the shift pass.
* ECO, second round, on that extraction: setup -0.09 ns; the slew repair found 221 slew, 3
  fanout and 1 capacitance violations and inserted 165 buffers in 180 nets (98 cells resized),
  which took ``u_egress.link_query_cell[5]`` to -0.315 ns; the setup repair brought it to
  +0.010 ns (3 cells resized, 2 pin swaps) and stopped short of its 0.05 ns margin. 366 nets
  changed; routed again.

.. code-block:: text

   func_w routed, parasitics extracted, clocks propagated
   slow  setup WNS   -0.356 ns  TNS    -0.356 ns  hold WNS    0.050 ns
   fast  setup WNS    1.955 ns  TNS     0.000 ns  hold WNS    0.036 ns

Sign-off (partial)
------------------

``signoff run --only parasitics,corners,slack,electrical`` (4 threads):

.. code-block:: text

   PASS  parasitics, corners
   OPEN  slack        setup -0.3555 ns at the slow corner in func_w,
                      u_egress.link_query_cell[1] to u_egress.link_query_cell[5], 1 of 17,541
                      endpoints; hold met (+0.036 ns)
   OPEN  electrical   u_buffer.g_bank[1].u_bank.u_macro/A_WEN slew 0.6085 ns against 0.5952 ns
                      at the slow corner in every mode

Against reasm-route-07: the mask input ``u_context.u_table1.u_macro/A_BM[3]`` (0.622 ns from a
tie cell 425 um away) meets; the write enable, 628 um from its ``sg13g2_buf_8``, reads 0.6085 ns
where it read 0.600 ns, so the slew repair on the extraction did not reach it. Setup is worse:
the path of reasm-route-06 came back, through the fanout tree of
``u_egress.link_query_cell[1]`` (four ``sg13g2_buf_2`` stages at 0.56 to 0.66 ns of slew) and
gates that drive 0.045 pF at 0.7 ns of slew, and routing moved it by 0.37 ns from the round's own
figure, most of it on nets that the round had just buffered and timed on placement estimates.

Decided
-------

795fb08 puts a buffer beside each SRAM input more than 400 um from its driver (in the first
round, so that the second times it on routed wires) and runs the second round once more on the
partition (``12_eco3.odb``). The partition of this run was not used at the top.
