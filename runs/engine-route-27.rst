engine-route-27: the top with the pointer packet queue, stopped at global route
==============================================================================

A fresh clone's build of f9be79c on a new machine (10 threads), with the re-encapsulator's packet
queue of d18a40c (two entries named by read and write pointers), the tree stage's sg13g2_buf_16
at each partition's scan_clk pin (f52cd17) and the partition of the same build (partition RTL and
scripts as reasm-route-13's).

Synthesis and placement
-----------------------

The top synthesizes to 530 um2 more cells than f9be79c's RTL (905,754 against 905,224 um2 in
the outline's count), and the outline derived from both netlists keeps every partition size.
On the synthesized netlist alone (slow corner, no wires) the path into the event counters' high
half, ``u_counters.high_selected_q[0]`` to ``u_counters.high_q[191]``, is 4.73 ns, against 4.31 ns
on f9be79c's netlist: the flat synthesis maps the shared 24-bit incrementer differently.

After placement (ideal clocks, placement estimates) the worst path is an SRAM read of the packet
buffer, ``u_store.u_pktbuf.g_bank[3].u_bank.read_data[28]`` at -0.246 ns (3 endpoints), and the
re-encapsulator's worst, ``u_reencap.rd_ready``, is -0.01 ns; no path ends in the packet queue
among the 30 worst. The counters' path reads +0.929 ns.

Tree and global route
---------------------

.. code-block:: text

   Register tree padding: 1298 buffers
   after the tree's repair   setup -1.665 ns (204 endpoints), u_counters.high_q[191]
                             1,899 hold buffers
   func_w at global route, parasitics from the global routes, clocks propagated
   slow  setup WNS   -2.270 ns  TNS  -261.559 ns  hold WNS    0.102 ns
   fast  setup WNS    2.401 ns  TNS     0.000 ns  hold WNS    0.041 ns
   Error: global_route.tcl, 74 setup WNS -2.2698084054765526 ns at global route is past the limit of -0.5 ns

The stage stopped on its setup limit with no overflow. Every failing endpoint of the 40 worst is in
the event counters: the path above runs 9.04 ns of data through the incrementer's 24 stages of
sg13g2_nand2, nor2 and nor3 cells, each driving 0.03 to 0.07 pF, where placement had 0.006 to
0.028 pF, and its launch clock (4.44 ns) comes 0.67 ns after its capture clock. The cells had
moved between placement and the tree's database (x, y in um):

=============  ============  ============
Cell           placed        after the tree
=============  ============  ============
``_54068_``    5115, 227     5117, 136
``_54071_``    5121, 231     5121, 60
``_54076_``    5097, 174     5108, 94
``_54086_``    5087, 155     5080, 83
``place27890`` 5077, 227     5063, 136
=============  ============  ============

The tree stage legalizes its own cells on the placed logic: the tree builder's buffers and the
level's padding, trunks and chains (1,298 padding buffers of sg13g2_buf_16), placed beside their
drivers and loads, took the sites of the logic around them, which moved by up to 170 um in the
crowded south-east corner, where the counters stand.

Fix and its test at global route
--------------------------------

0737dff locks every placed cell that drives no clock net (the clock gates and the clock muxes'
cells excepted) while the tree's cells are legalized, and frees them for the repair. The tree
stage and global route were run again on the same placement (the first try stopped with
ODB-0359 on the locked clock mux cell ``u_clocks.u_core_test_mux.u_gate1``, which the level's
clock root step moves; those cells are now left free):

.. code-block:: text

   Logic held in place while the tree is legalized: 58070 cells
   Register tree padding: 1521 buffers
   after the tree's repair   setup -0.388 ns (50 endpoints), u_store.u_pktbuf.g_bank[0].u_bank.read_data[47]
                             3,918 hold buffers, hold -0.206 ns left at a reset pin
   func_w at global route, parasitics from the global routes, clocks propagated
   slow  setup WNS   -0.227 ns  TNS    -0.588 ns  hold WNS    0.056 ns
   fast  setup WNS    2.535 ns  TNS     0.000 ns  hold WNS   -0.016 ns

Global route then passes its limit with no overflow (Metal2 and Metal3 at 56.5 and 61.7% of their
room, against 56.9 and 58.8% in the stopped run). The build went on from there as
engine-route-28, whose tree was then rejected for its latency (``engine-route-28.rst``), so the
head's tree stage is this run's again. The tree's hold
repair took twice the buffers, since the tree's cells now stand where free sites are and not
always beside their loads.
