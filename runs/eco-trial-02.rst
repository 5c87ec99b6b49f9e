eco-trial-02: the packet-buffer hold miss that the ECO did not see
===================================================================

Trials on engine-route-08's top databases (``9_route.odb``, ``10_eco_placed.odb``, ``eco.spef``)
in a scratch tree, with the ECO's own commands in a session of the flow's environment (both
corners loaded, func_w with scan_en free). Nothing of them was kept but what they decided:
``flow/scripts/eco2.tcl`` (1ff22ed).

The miss
--------

Sign-off read hold -0.0549 ns at the fast corner at
``u_store.u_pktbuf.g_bank[3].u_bank.u_macro/A_DIN[52]``, launched by
``u_store.u_pktbuf.bank_data_q[244]``, whose output net has 7 loads and 0.169 pF extracted. The
path in the routed database holds no hold buffer: the bank register, ``place27308``
(sg13g2_buf_8) and ``place27307`` (sg13g2_buf_2). The ECO's hold repair had ended at +0.120 ns
on its own figures.

===========================================================  ====================================
session on engine-route-08's routed database                 hold at A_DIN[52], fast corner
===========================================================  ====================================
extraction read                                              -0.0558 ns
estimate first, extraction read over it (as ``eco.tcl``)     -0.0558 ns
after ``repair_design``                                      -0.0558 ns
after the setup repair                                       -0.0558 ns
after the hold repair (453 buffers, ends at +0.120 ns)       +0.2394 ns, no buffer on the path
the same database, extraction read again                     -0.0558 ns
===========================================================  ====================================

The hold repair split the bank register's output net for other loads, and the timer estimated
what stayed on it from placement. With the extraction's own resistance and capacitance per um in
the estimate (0.79 ohm/um and 0.206 fF/um, the medians of the 987 two-pin nets over 300 um of
engine-route-08's extraction, against the platform's 2.07 ohm/um and 0.173 fF/um), the repair
still read +0.1296 ns there and added nothing: the estimated net carried 0.295 pF against the
extraction's 0.169 pF, and the register's output turned on the falling edge at 0.30 ns in place
of 0.25 ns. The wire values alone are no cure, and they were not kept.

The cure
--------

A second ECO round on the routed ECO database: extraction, a setup and a hold repair with small
margins, every net that the round does not change keeping its extraction, then routing. A first
version routed only the changed nets (10 on engine-route-08's top, where it repaired the 5
remaining hold endpoints with 5 buffers, from -0.05 ns to +0.094 ns on its own figures) and kept
every other wire: the detailed router rejected its own off-grid accesses to SRAM, partition and
die pins in the kept wires (DRT-1010). With the wires of the nets on those pins taken too (2,919
more nets), it found 950,231 violations after its first pass, and on the partition of
reasm-route-07 (1,604 more nets) 296,978 at 60% of its first pass; both trials were stopped.
The round now takes every signal wire and routes again within the global routes, as the first round
does: on the partition of reasm-route-07 the round took 17 minutes and routed clean.
