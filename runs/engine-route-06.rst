engine-route-06: the top stopped at global route on a logic-depth path
======================================================================

The top in a second clean clone's build of ``make -j2 engine-final`` at d045fec (RTL of
462141d), with 7 threads a stage. Its partition was built again in the same tree and is
identical to reasm-route-06's, database for database. Against engine-route-05 every setup repair
of the top runs without buffering.

* Placement: setup -0.00 ns at the slow corner, and no rebuffer chain.
* Tree: the partitions' clock pins at 3.067, 2.804, 2.792 and 3.111 ns, the target for the top's
  registers 5.452 ns and 872 padding buffers, as in engine-route-05. Setup repair after the tree
  went from -0.814 to -0.294 ns (TNS -1.1 ns), and -0.32 ns after hold repair.
* Global route: no overflow. The stage stopped on its setup limit of 0.5 ns:

.. code-block:: text

   func_w at global route, parasitics from the global routes, clocks propagated
   slow  setup WNS   -0.647 ns  TNS    -5.294 ns  hold WNS    0.090 ns
   fast  setup WNS    2.393 ns  TNS     0.000 ns  hold WNS    0.015 ns

The worst path, ``u_store.u_pktbuf.reader_left_q[1]`` to ``u_store.u_pktbuf.walk_page_q[0]``,
stays on one clock branch (behind ``u_store.u_buffer_gate``), so skew does not cause it. It is
about 7.8 ns of logic: the reader's words-left adder and compare decide ``reader_fetch``, which
selects the page that indexes the 128-entry link table, whose read loads the drop walker's page
register. Weak ``nand3_1`` and ``o21ai_1`` cells drive 54 to 65 fF at slews of 0.65 to 0.75 ns,
and repair without buffering could not size the path past -0.647 ns.

This run's databases are not kept. 2f30508 registers the fetch decision a cycle ahead from the
reader's next state (the same value, a register earlier), so that the link table's read starts
from a register; the bench, coverage and mutants pass on it (engine-route-07).
