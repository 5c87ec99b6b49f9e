handoff-01: views of every mode and constraints that load alone
===============================================================

The hand-off held each level's timing views of func_w alone, since ``flow/scripts/views.tcl``
read that mode's SDC, which holds ``scan_clk``, the scan side of every test mux and, at the top,
one side of the rate mux off. The views had no arcs for the scan clock, so the top was timed in
shift without the partitions' carrier-side chains. The hand-off SDCs were the repository's own,
which source the sign-off tool's helper and a script by a repository path and read two TOML
files that were not handed off.

The views now come from ``constraints/LEVEL/views.sdc``: a clock on each clock port, no side of
any mux held, and ``test_mode`` held low so that each reset keeps its functional arc instead of
the test bypass to every register of its domain. Each mode's SDC is read on the final layout,
written flat by the timer (``flow/scripts/handoff_sdc.tcl``) and loaded by itself beside the
final netlist and the slow views (``flow/scripts/handoff_load.tcl``), where any warning or error
fails the target.

What was run
------------

On the partition's synthesized netlist of ad79ee3 (no layout, no scan chains), slow corner, one
``write_timing_model`` a session:

==========================  ==================  ===================================================
Constraints                 Arcs (pin, related  Notes
                            pin, type)
==========================  ==================  ===================================================
func_w                      31                  no arc of ``scan_clk``
shift                       58                  one clock on two ports: ``car_*`` against
                                                ``core_clk`` and ``cfg_*`` against ``scan_clk``
views, no mode held         59                  reset arcs through the test bypass: ``core_rst_n``
                                                setup 175.6 ns against ``core_clk``
views, ``test_mode`` low    50                  every func_w arc with equal values; ``car_*`` and
                                                ``dmd_rst_n`` against ``scan_clk``; ``scan_en``
==========================  ==================  ===================================================

The func_w SDC written flat from the same netlist loaded alone with no warning (``hand-off
constraints: 2 clocks, 122 inputs``). A copy with one SRAM pin renamed to an instance that does
not exist printed ``Warning 363: ... pin 'u_context.u_table9.u_macro/A_DOUT[32]' not found.``,
on which the target's check fails.

The partition of a trial build, 9e9a18a's flow with the input FIFO repair of 7c6b018 (a fresh
clone, ``make reasm-final NUM_CORES=8``, 88 minutes to GDS and views; not signed off, since the
RTL changed again after it), gave views of 59 arcs at each corner, among them ``scan_in`` and
``scan_out`` against ``core_clk``, ``dmd_clk`` and ``scan_clk``, and ``car_*`` against
``scan_clk``. ``make -f flow/backend.mk LEVEL=gse_reasm handoff_sdc`` on it wrote the func_w,
func_n and shift SDCs flat, each with 418 input and output delays that name their reference
register (``-reference_pin``), and each loaded alone with no warning, in 2.5 minutes for the
three.

Not yet run: the views and the flat SDCs of the top, and both levels on the repaired RTL.
