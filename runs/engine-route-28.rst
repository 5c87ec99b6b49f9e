engine-route-28: the placed logic held in place while the tree is legalized (a failed trial)
===========================================================================================

engine-route-27's build taken on from its placement with 0737dff's tree stage (10 threads): every
placed cell that drives no clock net, other than the clock gates and the clock muxes' cells, is
locked while the tree's cells are legalized, and freed for the repair.

Tree and global route
---------------------

.. code-block:: text

   Logic held in place while the tree is legalized: 58070 cells
   Register tree padding: 1521 buffers
   after the tree's repair   setup -0.388 ns (50 endpoints), 3,918 hold buffers
   clock latency at global route, core_fast, slow corner
     engine-route-27   least 0.294  mean 4.192  most 4.770 ns
     engine-route-28   least 0.301  mean 4.889  most 6.540 ns
   func_w at global route, parasitics from the global routes, clocks propagated
   slow  setup WNS   -0.227 ns  TNS    -0.588 ns  hold WNS    0.056 ns
   fast  setup WNS    2.535 ns  TNS     0.000 ns  hold WNS   -0.016 ns

Setup passes the stage's limit, but the tree's cells, barred from the sites of the logic, stand
where free sites are: the mean latency of the top's registers rose by 0.7 ns and the latest by
1.8 ns.

Route and the first ECO round
-----------------------------

Detailed routing ran through. On its extraction the first ECO round's clock balance read::

   Clock balance: partition registers 4.293 to 4.823 ns, top registers wanted from 4.323 to 4.793 ns
   Clock balance before: top registers 2.323 to 7.358 ns, mean 5.009 ns, 299 before 4.323 ns, 8790 after 4.793 ns

The balance only pads early branches, so 8,790 of the top's registers stay after the partitions'
latest register, up to 7.36 ns against the insertion limit of 5.1 ns and the core skew limit of
0.6 ns. The round's setup began at -1.15 ns and its repair ended at -0.489 ns, on an SRAM read of
the packet buffer (``u_store.u_pktbuf.g_bank[0].u_bank.read_data[47]``); no path of the
re-encapsulator's packet queue was among its worst.

The trial is rejected and 25437ae reverts it; the build was left running for its figures only and
is not signed off.

Scan pin balance on the routed database
---------------------------------------

``flow/gse_engine/scan_pin_balance.tcl`` was tried on a scratch copy of this layout's
``9_route.odb`` (shift mode, on its extraction). With the tree stage's sg13g2_buf_16 beside each
scan_clk pin (f52cd17), the core_clk pins saw scan_clk 0.350, 0.004, 0.169 and 0.417 ns after the
scan_clk pins at the slow corner and 0.105, -0.004, 0.083 and 0.125 ns at the fast one (``u_reasm0``
to ``u_reasm3``), against 0.120 to 0.509 ns slow and 0.144 to 0.232 ns fast on engine-route-25. The
step put one sg13g2_buf_16 beside the pins of ``u_reasm0`` and ``u_reasm3`` (0.143 and 0.213 ns slow,
0.037 and 0.057 ns fast after it); a further cell would have put a pin after its core_clk pin at
the fast corner. Its first try stopped with DPL-0036, since that database still held its fillers;
8ae9977 takes them out first, and the step then ran through.
