engine-route-31: the head's flow from an empty folder at 10 threads, to the first ECO round's routing
=====================================================================================================

A new machine's build of 3db8787 from an empty build folder, with
``make -j4 engine-final signoff-reasm-run NUM_CORES=10 SIGNOFF_CORES=5``: the partition to GDS
and views, its whole sign-off beside the top's stages, and the top with ``ECO_DRT_FIRST_ITERS``
= 5, the first build in which the top's ECO routing runs in two calls.

Partition
---------

Synthesis at 16:00 to views at 17:24 (84 minutes; 38 minutes of detailed routing alone on the
previous machine). Every figure equals reasm-route-13's:

.. code-block:: text

   func_w routed, parasitics extracted, clocks propagated
   slow  setup WNS    0.330 ns  TNS     0.000 ns  hold WNS    0.242 ns
   fast  setup WNS    2.151 ns  TNS     0.000 ns  hold WNS    0.073 ns

``signoff run signoff/gse_reasm.toml -D tree=build -j 5 --out build/signoff/gse_reasm`` at
3db8787, 92 minutes beside the top's stages::

  SIGNOFF PASS gse_reasm: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The figures (setup +0.330236 ns, hold +0.073294 ns, power 43.535 mW, IR drop 0.0348%, 51,480
synthesized cells) equal the partition's rows of ``runs/signoff.csv``, which reasm-route-13's run
with ``--record`` wrote; the record check passes.

Top
---

.. code-block:: text

   synthesis 16:01, placement 16:19         55,193 cells
   tree 17:34, global route 17:40           func_w, parasitics from the global routes
     slow  setup WNS   -0.299 ns  TNS    -5.544 ns  hold WNS    0.119 ns
     fast  setup WNS    2.390 ns  TNS     0.000 ns  hold WNS    0.023 ns
   detailed route 18:14                     no violation after the antenna round;
                                            6,971,526 um of wire, 581,128 vias
   ECO round 1, repair 18:21                routed extraction: setup -0.86 ns, hold -0.01 ns;
                                            8 + 38 clock balance buffers, 393 tie cells,
                                            1,356 hold buffers; shift hold -0.31 ns at its start

Every figure up to here equals engine-route-29's (14 threads) and engine-route-30's (10 threads).
The round's routing session then ran with ``ECO_DRT_FIRST_ITERS`` = 5:

.. code-block:: text

   first call (passes 0 to 5)     47,346  13,192  12,031  1,025  98  33        18:58
   second call, router's schedule     66      66      66     50  50  33        19:08, complete
   antenna check                  68 nets; 105 diodes
   third call, from those wires    4,783     892     890    141  89,
                                  then its guide-tiles pass, one thread, 12.9 GB,
                                  from about 19:25                             stopped 20:26

The 33 violations that both calls left lie in two spots, Metal2 to Metal5 shorts and spacing
(27 shorts, 6 spacing; 19 on Metal2): near (2,176, 254) um, among the re-encapsulator's skid
registers and the crossbar's slot registers by the north-east corner of packet-buffer bank 1,
and near (2,363, 150) um, in the gap between banks 1 and 2, around the pins of ``_51596_``
(sg13g2_a22oi_1; nets ``u_store.bank_data[187]``, ``net28646`` and ``_13454_``). Standard cells
fill 89% and 94% of the 50 um squares around them. The ECO moved no cell there: within 3 um of
each spot the same cells stand at the same places in the routed database, whose detailed routing
ended clean, and in the round's repaired database. The router reached the same 33 violations in both calls, and the
third call stalled in the guide-tiles pass as engine-route-29's one call had (there after four
passes, 56 violations). The session was stopped; this layout has no GDS and no sign-off.

Taking out the wires around each violation and routing again (``ECO_DRT_CLEAR_MARGIN``,
``drt-trial-02.rst``) put the violations back in the same spots between the same nets, which are
nets that the round changed and that the incremental global route routed anew.
