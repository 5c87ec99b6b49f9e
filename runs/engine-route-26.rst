engine-route-26: earlier launch clocks in the last ECO round (a failed trial)
=============================================================================

A copy of engine-route-25's build with ``flow/scripts/useful_skew.tcl``'s
``advance_launch_clocks`` in round 4 (``LAUNCH_SKEW_DELAY`` = 0.15 ns), round 4 run again from
round 3's routed database, 8 threads.

After the capture step (56 buffers, setup -0.25 ns as in engine-route-25) the new step gave
``u_reencap.cut_state_q[1]``, then in a second pass ``u_reencap.cut_state_q[0]``, its clock from
``clock_padnet_878`` through one sg13g2_buf_16 beside ``clock_pad_878``, 0.340 ns earlier by
estimate (wanted 0.303 and 0.277 ns). The round's setup then read +0.06 ns with the new nets
estimated, and the functional hold repair added 2 buffers. The shift session's hold repair
that follows found 20 endpoints (6 in engine-route-25) and put a sg13g2_dlygate4sd3_1 on each
of the inputs ``mod_tready``, ``scan_in[17]`` and ``rtr_route_data[9]``. The one on
``mod_tready`` (0.839 ns at the slow corner) lies on the functional paths from that input, which
that session does not time. The flow's final report::

   slow  setup WNS   -0.916 ns  TNS   -29.212 ns  hold WNS    0.144 ns
   fast  setup WNS    2.153 ns  TNS     0.000 ns  hold WNS    0.045 ns

with the worst path from ``mod_tready`` through ``hold45476`` to ``u_reencap.mod_tdest[2]``, and
``_83466_`` at -0.566 ns. The step is kept in the flow but off at the top
(``LAUNCH_SKEW_DELAY`` = 0 in ``flow/gse_engine/config.mk``), and this layout was not signed off.

Routed scan clock balance at the partition pins (scratch trial)
---------------------------------------------------------------

A scratch session on engine-route-25's final database and extraction, shift mode, inserted
sg13g2_buf_2 cells beside ``u_reasm0``'s ``scan_clk`` pin while that pin stayed at or before its
``core_clk`` pin at every corner, with the net from the old driver estimated from placement once
its load had changed. One cell took the lead of ``core_clk`` over ``scan_clk`` from 0.509 to
0.087 ns at the slow corner but only from 0.179 to 0.153 ns at the fast one, a second passed
zero at the slow corner, and the session then stopped with EST-0104 on the next partition. A
sg13g2_buf_2 takes about 0.1 ns there, so most of the slow corner's change came from the
estimate that replaced the long net's routed parasitics: a balance on that mix of estimates and
extraction does not measure the routed lead. No flow change was made.
