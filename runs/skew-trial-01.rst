skew-trial-01: the last ECO round's core skew steps on engine-route-29's routed database
======================================================================================

``flow/trials/core_skew_steps.tcl`` at 1814654 on engine-route-29's routed database
(``9_route.odb``) and its extraction as the first ECO round wrote it, with the top's settings
(``USEFUL_SKEW_SPAN`` 0.55 ns, ``LATE_CLOCK_DELAY`` 0.15 ns, ``CLOCK_PAD_DELAY`` 0.106 ns,
``USEFUL_SKEW_STEPS`` 3). The steps run in the order of ``flow/scripts/eco_hold.tcl``, without the
first round's balance and without any timing repair, and nothing is written. Arrivals are
core_fast's mean of early and late arrival, from the port, at the slow corner; nets that the
steps change are estimated from placement, the rest keep their extraction.

.. code-block:: text

   partitions' registers (core_clk pins plus the views' clock tree paths)  4.017 to 4.680 ns
   top registers wanted from 4.130 ns (latest less 0.55) to 4.567 ns (earliest plus 0.55)

   step                               top core registers (11,918)   worst setup, func_w slow
   routed, before the steps           3.738 to 5.544 ns             -0.86 ns
   late clocks: 99 of 205 moved       3.939 to 4.755 ns *           -0.86 ns
   early clocks: 2,443 registers
     behind 750 sg13g2_buf_16         3.939 to 4.755 ns             -0.86 ns
   capture clocks: 83 sg13g2_buf_4    3.939 to 4.755 ns             -0.72 ns
   (* latest from the latency report after the step; the earliest after the early step)

   registers by 0.1 ns bin           3.7  3.8  3.9  4.0   4.1   4.2   4.3   4.4  4.5  4.6  4.7  4.8+
   before                              2   44  741  957  1727  1870  4649  1609  123   67  104   25
   after the three steps               0    0   10   32  2582  2656  4673  1644  160   88   73    0

Before the steps, the latest registers were the packet buffer's bank 2 and 3 read data
registers, placed far from their leaf (``u_store.u_pktbuf.g_bank[3].u_bank.read_data[20]`` and
``[28]`` at 5.544 ns, behind the tree's wire buffers and a far-pin buffer); 106 of the 205 late
registers kept their clock, because no earlier net of their branch left their captured paths
the setup margin or because their tap already fed eight new buffers. A second pass of the late
step without that tap limit (tried at 7af5951's draft, not committed) hung 198 more buffers on the
bank read clocks' upper nets and took the latest arrival to 9.67 ns; the step runs once. The
early registers that stay before 4.0 ns (``u_store.u_beam_queues.read_slot_q``,
``u_reencap.word_count_q`` and others) launch paths whose setup slack bounds their padding.

On these estimates the top's span, with the partitions' 4.017 to 4.680 ns, would be 0.816 ns
(3.939 to 4.755 ns) against the core skew target of 0.6 ns, from 1.806 ns before. These are
estimates before the first round's balance and every repair; no routed layout with the steps
exists yet (engine-route-29 stopped in its first ECO round), and the flat check has not measured
them.
