engine-route-05: the top stopped at global route by rebuffer chains
===================================================================

The top in the clean clone's build of ``make -j2 signoff`` at 414970b (RTL of 462141d), on the
partition of reasm-route-06. Against engine-route-04 the tree has the mux flops' inverters and
synchronizers at the root, the first buffer behind each mux output beside its driver, and the
late clock gates fed by trunks of their own. Every stage ran with 7 threads.

Tree
----

The partitions' pins came at 3.067, 2.804, 2.792 and 3.111 ns at the slow corner, and the
target for the top's registers was 5.452 ns. Two gates were late and took trunks from the root
(``u_reencap.u_gate`` with 3 buffers, ``u_store.u_buffer_gate`` with 2), and 872 padding
buffers followed. After the tree the core clock reached the top's 9,894 registers at 5.497 ns
mean and 5.773 ns most. On placement estimates 98% of them lie between 5.35 and 5.71 ns, against
6.6 to 8.3 ns on engine-route-04. Setup after the tree was repaired from -0.790 ns to -0.403 ns
(TNS -10.8 ns), then 730 hold buffers, and the shift pass went from -0.869 ns to +0.080 ns with
1,090 buffers.

Global route
------------

No overflow, 7,236,280 um of wire. The stage's own summary stopped it:

.. code-block:: text

   func_w at global route, parasitics from the global routes, clocks propagated
   slow  setup WNS   -1.171 ns  TNS    -4.246 ns  hold WNS    0.081 ns
   fast  setup WNS    2.626 ns  TNS     0.000 ns  hold WNS   -0.003 ns
   Error: global_route.tcl, 74 setup WNS -1.170996666111185 ns at global route is past the limit of -0.5 ns

The worst path, ``u_reencap.cut_state_q[1]`` to ``u_reencap.join_valid_q``, carries 36
``sg13g2_buf_2`` named ``rebuffer*`` in series, each with one load, all within 20 um of the
endpoint: 4.3 ns of a 7.2 ns data path. The resizer's rebuffering put them there. The placed
database held 3 such chains (27, 18 and 23 buffers) and the tree's repair left 6 (36, 28, 24,
18, 10 and 5); the partition's final database has none.

A trial from this run's tree database repeated the tree stage's repair with and without
buffering in setup repair:

==========================  ====================  ====================
figure                      with buffering        ``-skip_buffering``
==========================  ====================  ====================
setup after repair (ns)     -0.403 (TNS -10.76)   -0.443 (TNS -2.15)
new buffers in setup        116                   0
chains of 4 or more         6, longest 36         3, those of placement
``join_valid_q`` path       -0.853                +3.331
==========================  ====================  ====================

The top's setup repairs now run with ``-skip_buffering`` at placement, the tree, global route
and the ECO (d045fec), while the electrical repair still buffers long wires and fanout. The
partition keeps buffering, and its databases built again with that commit are identical to this
run's, stage by stage.

Found on the way
----------------

On the same path the capture clock through ``u_reencap.u_stage_gate`` read 0.4 ns earlier on
the global routes than on placement estimates, while the launch clock read 0.3 ns later. The
tree's long wires are routed on Metal4 and Metal5 at about a quarter of the resistance that the
clock wire estimate assumes, so padding that balances the tree on placement estimates leaves
branches with long wires early. This is open, and the tree's figures after routing are in
engine-route-07.
