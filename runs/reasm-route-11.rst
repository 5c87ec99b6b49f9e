reasm-route-11: the partition of the clean build at 0ec7d6e
==========================================================

The partition of ``make -j4 signoff NUM_CORES=10 SIGNOFF_CORES=5`` in a fresh clone of 0ec7d6e
with an empty build folder (the top of the same build is engine-route-20). It is the first
partition built whole at the head's scripts, with the ECO of 62fd49f (pin cells at the pin's
edge) and 3aeb6d6 (shift passes in the later rounds). The build started under
``make -j2 signoff NUM_CORES=6`` and was stopped after synthesis, the tree stage, global route and
route of the partition (6 threads) and the top's placement; it was then continued with the
command above in the same folder, each stage from its stamp, so the three ECO rounds, fill, GDS
and views ran at 10 threads.

Flow figures
------------

* First round: 831 tie cells at macro pins, 194 far or slow SRAM inputs buffered beside the pin;
  32 buffers in 49 nets for slew and capacitance; 1 hold buffer.
* Second round: 217 slew violations, 168 buffers in 185 nets.
* Third round: 26 slew violations, 5 buffers in 19 nets; routed clean.
* From the first ECO round to the views: 46 minutes at 10 threads.

.. code-block:: text

   func_w routed, parasitics extracted, clocks propagated (flow's final report)
   slow  setup WNS    0.159 ns  TNS     0.000 ns  hold WNS    0.134 ns
   fast  setup WNS    1.954 ns  TNS     0.000 ns  hold WNS    0.073 ns

Sign-off (whole)
----------------

The make target's own run (5 threads, beside the top's tree stage, routing and ECO; 91 minutes)
passed 27 checks and failed only ``record``: its excepted endpoints read 18,010 against the
18,012 recorded from reasm-route-10. The difference is one antenna diode: reasm-route-10's layout
had ``ANTENNA_403`` on a reset net, whose pin counted as an endpoint under both reset exceptions
of the shift mode (the reset pins' maximum delay and their hold false path, 8,510 endpoints each
against 8,509 here); this layout has no diode there. A second whole run in the same tree with
``--record`` (4 threads, 105 minutes) wrote this partition's rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS gse_reasm: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

   design, size, structure, equiv, placement, antenna, crossings, drc, grid, routing, lvs,
   coverage, macros, electrical (28 items), parasitics, corners, slack (63 items), bench, power
   (43.10 mW), gatesim, rtl, ir (VDD 0.036%, VSS 0.034%), clocks, constrained, exceptions, sdc,
   mutants: PASS

``lock`` is not applicable outside the repository's own checkout; the lock and design checks pass
in the repository.

Worst path per mode and corner, in ns (sign-off):

======  ======  =======  ======================================  =======  ==================================================
Mode    Corner  Setup    Setup path                              Hold     Hold path
======  ======  =======  ======================================  =======  ==================================================
func_w  slow    +0.0871  egr_wr_ready to u_egress.skid_data_q    +0.1342  u_buffer.bank_write_data_q[126] to bank 1's SRAM
func_w  typ     +1.2697  the same                                +0.1009  the same
func_w  fast    +1.9313  the same                                +0.0729  u_dmd_test_mux.stage0_q to its synced0_q
func_n  slow    +3.1703  the same                                +0.1342  as func_w
func_n  typ     +4.3529  the same                                +0.1009  as func_w
func_n  fast    +5.0145  the same                                +0.0729  as func_w
shift   slow    +11.769  the same                                +0.1342  as func_w
shift   typ     +12.969  the same                                +0.1008  as func_w
shift   fast    +13.642  the same                                +0.0797  u_egress.g_entry[18].entry_q[3] to g_link[229]
======  ======  =======  ======================================  =======  ==================================================

Against reasm-route-10 (the older ECO on reasm-route-07's tree and routing): setup +0.0871 ns
against +0.0929 ns, hold +0.0729 ns against +0.0569 ns, power 43.10 mW in both, wire length
3.567 m against 3.577 m. The layout picture is ``reasm-route-11_final.png``.

A third whole run (engine-route-21's session, ``-j 14``, 34 minutes) judged the same partition
after its finish stage ran again at 9c23c56 and a0cc8b7: the database equal by hash, the GDS
written without dates. It ends in SIGNOFF PASS with 28 checks passing, ``record`` among them
against the rows above (setup +0.0871 ns, hold +0.0729 ns, 43.10 mW).
