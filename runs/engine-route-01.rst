engine-route-01: the top routed on the routed partitions, GDS, and part of its sign-off
========================================================================================

The top as placed in engine-07 (RTL of d33ef65, build/final), taken through the tree of
engine-tree-01 with the mux reset synchronizers beside their gates, the shift-mode hold pass,
global and detailed route and GDS with the scripts of ee649b6 to 4e60399, on the routed
partition of reasm-route-04. The ECO stage was left out (``ECO=0``) for time. Sign-off ran its
design, layout and timing groups only (``--only design,size,structure,placement,grid,macros,
antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``); DRC, LVS,
equivalence, crossings, the gate-level bench, power and IR drop of the top were not run.

Flow figures
------------

* Tree: setup +0.03 ns and hold +0.04 ns after repair, with 1,147 hold buffers.
* Global route: 905 antenna diodes at partition pins; with the partition's layer adjustments
  1,179 gcells overflowed (817 on Metal5, 300 on Metal3). With Metal2 0.5, Metal3 0.3, Metal4
  0.1 and none above there was no overflow, and setup read -0.211 ns.
* Detailed route, stopped after 12 passes (``ROUTE_END_ITER``): 4 violations remain, shorts on
  Metal2 between ``net31876`` and VDD at (3310.7, 204.0) um, and one net over the antenna ratio.
  An earlier route held one violation from its tenth pass to its 39th.
* The flow's extraction read setup -0.335 ns and hold -0.070 ns in func_w.
* The first GDS failed because the KLayout technology file named the placed and the routed
  abstract of the partition; it now names the routed one alone.

Sign-off, part
--------------

Passed: design, size, placement, grid, parasitics, corners. Failed, each in ``tb/pending``:

* slack: func_w setup -0.998 ns at the slow corner (430 endpoints, ``u_reencap.fill_q[0]`` to
  ``u_reencap.skid_data_q[127]``), hold -0.074 ns (5 endpoints), shift hold -0.732 ns (518
  endpoints, ``u_apb_regs.count_index`` into ``u_counters``). The shift pass after the tree was not
  repeated after routing.
* electrical: 46 pins over slew, worst an antenna diode at a partition pin (4.75 ns), and 6 pins
  over 300 fF.
* structure: 16 constant outputs and 53 unread inputs need ``[[allow]]`` entries with reasons.
* antenna: one net at a ratio of 364 against 200.
* macros: the routed partition's abstract now differs in its obstructions from the one that the
  top's tree took, since the partition's ECO routed it again afterwards.

Own checks on this tree
-----------------------

* Targets: pass (partition row, channels of 24.96 um, edges of 10.08 and 27.78 um, 20 SRAMs,
  utilization at floorplan).
* Clock tree, func_w at the slow corner: insertion from ``core_fast_clk`` 7.101 ns, core skew
  1.123 ns over 38,428 registers (top 5.978 to 6.796 ns, partitions 6.127 to 7.101 ns).
* Flat timing, func_w at the slow corner: setup -7.439 ns and hold -4.927 ns. The paths across
  partition edges meet (setup +1.017 ns, hold +0.321 ns at worst); the paths behind the two worst
  figures have not been read yet.
* Scan shift simulation of the routed partition: all 4 chains intact (2,381, 2,381, 2,380 and
  1,321 flops). The top's final database has not been simulated.

Other modes and corners of the own checks, the four-state check and idle power on the final
netlists were not run.

The rest of the top's sign-off on this layout (engine-full-01)
--------------------------------------------------------------

``signoff run signoff/gse_engine.toml -D tree=build/final --only gatesim,size,equiv,rtl,crossings,
power,ir,drc,lvs,constrained,levels,goals`` ran later on the same layout, from a clean checkout of
e743f85. What it found decided four fixes in the flow and the configuration:

* equiv failed: the two enable flops of the core test mux (``u_clocks.u_core_test_mux.enable0_q``
  and ``enable1_q``, falling-edge flops) had moved to the rising edge. The script that ties a
  clock mux's flops to their gate's clock looked for the flop's inverter only on the flop's own
  clock net, and the tree had put a buffer between them. Reading the clock pins' inversions on
  this tree's database shows both flops with none, against one in their names' edge; the fixed
  script, run on the same placement, gives both one and checks every move.
* ir failed on VSS: 1.96% (23.5 mV) against 1.5%, in the row right under ``u_reasm1`` around
  x = 1,850 to 1,890 um, 179 nodes over 18 mV of 153,113. That row's upper rail runs along the
  partitions' south edge, where the grid has no vias into the partitions' keep-out, so it is fed
  from the channels only. The row now stays empty.
* lvs failed on one short, VDD with ``net31876`` at (3268.56, 240.03) um, one of the four
  violations that the detailed router left after its 12 passes.
* crossings failed on one item: the shift-mode entry named ``dmd_rst_n``, which the functional
  entry before it already takes; the entry now names the core and APB resets only.
* Passed: size, constrained, power (the partitions counted at their own 42.71 mW each), gatesim
  (bench on the synthesized and the final netlist), rtl.

Own checks read again on this layout
------------------------------------

* Flat timing, func_w at the slow corner, with the partition's clock-to-clock exceptions and the
  corner capacitance factors (scripts of ed647bb): setup -1.12 ns inside the partitions (the
  partition's own -1.119 ns), -0.58 ns on the top's bound from ``u_apb_regs.count_index`` into
  ``u_counters`` (a ``set_max_delay`` of one core period), hold -0.07 ns on scan inputs of
  ``u_store.u_xbar``. Without the partition's exceptions the flat session had timed the
  partitions' reset synchronizers across the carrier and core clocks (-7.44 ns, -4.93 ns).
* Four-state check on the final netlists of both levels (xcheck-02): no unknown control output
  after reset, 1,200 samples over 5 us.
* Scan shift simulation of the top's final database with the partition's (scan-sim-02): all 20
  chains intact, 3,409 shift cycles.
* The own sign-off checks in every mode and corner (flat-02, scripts of ac7d6ab): targets pass.
  Flat timing: func_w setup -1.119 ns and hold -0.074 ns at the slow corner, func_n hold
  -0.074 ns, as in each level's own sign-off; shift hold -3.000 ns (slow, 1,446 endpoints),
  -1.909 ns (typical) and -1.316 ns (fast), from each partition's carrier registers into its
  core registers. In shift the partition's ``scan_clk`` pin sees the clock at about 2.2 ns and its
  ``core_clk`` pin at 5.2 ns, through the top's core test mux and trunk; inside, the carrier
  registers take about 2.3 ns more and the core registers 3.0 ns more, so the write pointer's Gray code
  reaches its synchronizer 3.4 ns before that flop's clock. The partition's own sign-off times
  both pins as one clock with no latency between them. Flat clock tree: insertion 7.389 ns
  (func_w), 7.960 ns (func_n) and 8.178 ns (shift) at the slow corner, 4.594, 4.945 and 5.181 ns
  at the typical one, 3.040 to 3.526 ns at the fast one; core skew 1.141 ns (slow), 0.741 ns
  (typical) and 0.529 ns (fast).
* Idle power on the final netlists with their parasitics (idle-power-02): idle 23.45 mW against
  271.62 mW of standard cells on workload_w, 8.6% (limit 15%).
