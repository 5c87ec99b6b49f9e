engine-route-02: the top from a clean checkout, stopped at global route
=========================================================================

The top in the build of ``make -j2 signoff`` from a clean checkout (build tree
``build`` of that checkout, RTL of d33ef65), with the corner capacitance factors, the trunk's
root buffers, the fixed clock mux flops, the empty row under the partitions and rows 2 um short
of every block (scripts of 0a1ad06). It took the partition of reasm-route-05. The top's tree
first stopped in legalization (DPL-0036, five clock buffers with no site within the default
reach); with the padding buffers legalized at a reach of 1 mm first it passed, and global
routing then stopped on congestion. Nothing of the top after placement is kept.

Figures
-------

* Placement (func_w, slow corner with the 1.12 capacitance factor): setup -0.36 ns, TNS
  -0.41 ns, hold +0.05 ns. The timing-driven placer grew the cells' area by 18.4%.
* Tree: partition pins at 4.12 to 4.49 ns, the partitions' registers at 6.82 ns, 541 padding
  buffers on the top's register tree, 187 delay buffers from the tree builder. Registers of the
  top at 6.89 ns mean and 7.47 ns most. After repair: setup -1.65 ns (TNS -439 ns, 689
  endpoints under the 0.2 ns margin, worst ``u_reencap.mod_tkeep[13]``), 1,539 hold buffers;
  the shift-mode pass then added 932 hold buffers (from -2.52 ns).
* Global route: 852 antenna diodes at partition pins; 149 gcells over capacity after the
  extra iterations (108 on Metal5, 33 on Metal3, 7 on Metal4), the router stopped (GRT-0116).
  The overflow lies in the middle of the band, x 1,750 to 2,500 um and y 0 to 500 um, around the
  clock root at (2473, 272) um, where the padding buffers stand at their nets' drivers and the
  clock nets of the packet buffer and the crossbar meet.

Paths after the tree
--------------------

A session on the tree's database (placement parasitics, slow corner) reads the counter snapshot
paths from ``u_apb_regs.count_index`` into ``u_counters`` at -11.38 ns against their functional
bound of one core period, and -9.03 ns in the core_fast group. Each carries some twenty
``sg13g2_dlygate4sd3_1`` cells (``hold35860`` and on), put there by the shift-mode hold pass: in
shift the APB registers and the core registers both take scan_clk, the APB registers through the
APB test mux's short tree and the core registers through the core test mux and the padded tree,
several nanoseconds later, so every APB-to-core path needed nanoseconds of hold delay. The
shift-mode pass cannot see the functional bound, and those delay cells, with the 1,539
functional hold buffers, crowd the middle of the band.

Cause and next steps
--------------------

The shift mode needs the scan clock balanced over every test mux: the APB tree, and each
partition's ``scan_clk`` pin, to the core registers (flat-02 finds the same skew inside each
partition, -3.0 ns). Balancing them in the tree stage, not by hold delay on the data paths,
is the next change to the top's tree.

The top's registers are padded to the partitions' register arrival, which is 2.4 ns behind the
partition's clock pin: inside the partition the tree builder balances the ungated register
branch against the gated branches with a chain of 22 delay buffers (reasm-route-05). That
latency, and the 2 ns of padding that it calls for at the top, cost the top insertion delay
(5.1 ns allowed), area and routing room at the clock root. Next: a shallower tree in the
partition (the gated branches' own depth, not a delay chain on the register branch), padding
spread along the nets rather than at their drivers, and the top's placement density read
against the factor's extra repair.

``engine-route-02_tree.png`` shows the top after the tree: the band under the partitions is
filled most densely between the second and third packet-buffer banks, where global routing
overflowed, while the band's west end above the first bank stays nearly empty: the placer's
density target of 0.72 is met on average and not where the logic gathers.
