engine-route-03: the top with the scan clock balanced, stopped in detailed routing
===================================================================================

The top in the clean clone's build (``make engine-final``, RTL of d33ef65, partition of
reasm-route-05), resumed from engine-route-02's tree. The tree stage's own script was unchanged,
so its tree database was kept and the new scan clock balance (``flow/gse_engine/shift_balance.tcl``,
a9bf339) and the shift-mode hold pass ran on it with the stage's settings. Global routing was
then taken at three Metal3 adjustments, and detailed routing was stopped after its ninth pass.
Nothing of the top after global routing is kept.

Scan clock balance
------------------

In shift the APB registers and each partition's ``scan_clk`` pin took the scan clock well
ahead of the core registers. The balance puts ``sg13g2_dlygate4sd3_1`` chains on the scan clock
alone, and the functional trees are untouched:

==================  ======  =========================  =========================
side                cells   slow, side to target (ns)  fast, side to target (ns)
==================  ======  =========================  =========================
APB test mux        4       7.706 to 7.851             3.501 to 3.895
u_reasm0 scan_clk   3       5.264 to 5.465             2.335 to 2.715
u_reasm1 scan_clk   3       4.835 to 5.155             2.071 to 2.529
u_reasm2 scan_clk   3       4.691 to 5.042             2.016 to 2.446
u_reasm3 scan_clk   3       5.028 to 5.334             2.237 to 2.645
==================  ======  =========================  =========================

Before the balance the APB registers' mean was 6.07 ns (slow) and the ``scan_clk`` pins stood
at 2.24 to 2.89 ns. The shift-mode hold pass then started from -0.78 ns instead of -2.52 ns and
added 805 buffers instead of 932, and no delay chain went on the counter snapshot paths.

Global route
------------

===============  ===================  ==============  ======================================
Metal3 kept      overflow (gcells)    wirelength      result
===============  ===================  ==============  ======================================
0.3 (trial)      not read             not read        stopped writing its congestion report
                                                      into a missing folder; 3D usage
                                                      2,790,258 against 2,792,910 on
                                                      engine-route-02
0.2              8, all one track     8,211,204 um    stopped (GRT-0116)
0.15             0                    7,987,420 um    passed
===============  ===================  ==============  ======================================

The hold buffers that the balance saved barely changed the routing demand. The eight gcells at
0.2 stood in a column at x = 1,760 um above the second packet-buffer bank and in the gap between
the second and third banks.

Timing at global route (func_w, slow corner): -7.97 ns on the first global routes, -1.64 ns
after repair (1,118 endpoints, worst ``u_reencap.mod_tdata[1]``), and -4.02 ns at the stage's
end, where one ``sg13g2_o21ai_1`` in the packet buffer's page walk drove 0.29 pF at a 4.35 ns
slew after the last incremental route. Hold ended at -0.26 ns (slow) and -0.27 ns (fast). The
stage's setup gate was raised for the top's first pass (23ad5f7), and the database went on.

Detailed route
--------------

====  ==========
pass  violations
====  ==========
1     59,971
2     23,437
3     21,336
4     5,795
5     2,680
6     1,848
7     1,307
8     1,137
9     944
====  ==========

engine-route-01 (Metal3 at 0.3, old placement) fell from 36,769 to 16 in five passes. Each pass
here took 8 to 13 minutes at 14 threads, and the run was stopped in its tenth pass.

Cause
-----

Cell area in 100 um bins over the row area at global route, from the stage's database (x from
the west edge, columns of 100 um):

::

  y 400   0  0  0  0 52 55 56 73 53 50 76 64 49 57 64 65 74 97 96 92 88 81 80 75 68 76 73 84 94 94 97 ...
  y 300   0  0  0  0 53 71 72 60 64 84 84 67 47 65 76 52 70 83 91 90 89 84 84 83 89 83 88 92 87 90 82 ...
  y 200   0  1  6 16 32 52 58 62 75 81 92 74 56 58 51 47 59 66 75 78 84 86 83 92 93 92 91 90 77 63 69 ...

The placer met its density of 0.72, but the repairs after placement grew the cells by 18% with
the corner capacitance factors, and the tree and hold buffers came on top. The band from the
second to the fourth bank stands at 80 to 97% of its rows, while the west end above the first
bank stays empty. Every horizontal route of the top runs inside this band, below the
partitions, so the global router overflowed there, and with Metal3 given up to reach zero
overflow the detailed router lacked room for pin access.

Paths at global route
---------------------

A session on the stage's database (placement parasitics, slow corner, -2.18 ns) finds 745 of the
780 worst setup endpoints in ``u_counters``, 34 in ``u_reencap`` and one in the crossbar. The
counters' path reads one counter through the index decode and a mux over the counters, adds one
through a ripple of some 25 alternating NAND and NOR gates, and writes the high half back:

::

  Startpoint: u_counters.take_q$_DFF_PN0_ (rising edge-triggered flip-flop clocked by core_fast)
  Endpoint: u_counters.high_q[861]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by core_fast)
  7.04   clock network delay (propagated)
  ...
  -2.18  slack (VIOLATED)

The same logic from ``u_apb_regs.count_index`` misses its functional bound of one core period by
1.79 ns. On the synthesized netlists (no wires, ideal clocks) the path takes 6.20 ns with the
kit's area script of ABC and 6.17 ns with its speed script, so the mapping is not the cause: the
one-cycle read, increment and write of a shared counter is too long once placed across the band.

Next
----

* Placement density 0.64 and Metal3 back to 0.3 of its room (568901c), in the build that
  follows this one.
* The counters' update split over two core cycles, an RTL change with this run as its reason.
