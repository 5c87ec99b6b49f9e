reasm-route-13: the partition of the repaired RTL
=================================================

The partition of ``make -j4 signoff NUM_CORES=10 SIGNOFF_CORES=5`` in a fresh clone of 712dd0d,
continued from the stamps of a partition build of the same partition RTL that had stopped in its
second ECO round (the head's later commits change only the top's router interface, documents and
the bench). Synthesis gives 51,480 cells. The outline is derived again from both netlists: die
1263.36 x 1988.28 um, core 1243.20 x 1965.60 um, 51.9% at floorplan.

Flow figures
------------

* Round 1 ended at +0.07 ns hold and +0.08 ns setup on its routed extraction; round 2 changed 297
  nets, round 3 began at +0.33 ns setup and +0.07 ns hold and changed 28 nets.
* GDS, views (one corner a session) and the flat hand-off SDCs of all three modes were written,
  and each SDC loaded beside the netlist and views alone.

Sign-off
--------

The make's own sign-off run failed ``crossings`` on six unlisted bits: the read pointer's
synchronizer that the input FIFO's full flag added, and the top bit of each Gray pointer, which
synthesis merges with the equal top bit of the binary count::

  fail unlisted/func_w: 6 crossings with no [[crossing]] entry: u_input.read_binary_q[4] (core_fast)
  to u_input.u_read_pointer_sync.stage1_q[4] (dmd_clk), u_input.read_gray_q[3] (core_fast) ...

2f4a2b1 lists both pointer synchronizers, and ``--only crossings`` then passed 13 of 13. The whole
run was stopped and run again at 5c25460 (the new crossing entries and the bench with the
every-handle case), ``signoff run signoff/gse_reasm.toml -D tree=build -j 5``, 103 minutes:

=====================  ==================================  ==================================
Figure                 reasm-route-12 (ad79ee3's RTL)      reasm-route-13
=====================  ==================================  ==================================
synthesized cells      47,074                              51,480
die area               2.320 mm2                           2.512 mm2
standard-cell area     1,055,530 um2                       1,203,200 um2
setup slack            +0.0871 ns                          +0.3302 ns
hold slack             +0.0729 ns                          +0.0733 ns
power                  43.10 mW                            43.54 mW
=====================  ==================================  ==================================

27 checks pass, among them slack (63 items, every mode and corner), drc, lvs, antenna, ir,
crossings, bench (16 of 16, 73 s), gatesim, coverage and mutants. ``record`` fails, since
``runs/signoff.csv`` still holds the figures of reasm-route-12's layout (cell area, die and core
area, setup slack, cells, endpoints and wire length differ beyond their bounds). ``lock`` read
N/A in this run (the specification's limits were not where the run looked for them); ``--only
lock`` at 5c25460 passed 2 of 2.

The whole run with ``--record`` was made at d799f6a on the same tree, ``signoff run
signoff/gse_reasm.toml -D tree=build -j 5 --record``, 92 minutes, beside the top's ECO rounds at
10 threads. It ends in **SIGNOFF PASS**, 28 checks (lock among them, 2 of 2), with the figures of
the table above, and wrote the partition's rows of ``runs/signoff.csv`` (15 figures;
``record`` itself reads N/A in a run that writes them)::

  SIGNOFF PASS gse_reasm: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  figures: synth_cells=51480 die_area_um2=2.5119e+06 core_area_um2=2.4436e+06
  cell_area_um2=1.2032e+06 wire_length_um=3.9633e+06 power_mw=43.535 setup_slack_ns=0.33024
  hold_slack_ns=0.073294 timed_endpoints=91874 exceptions=27 excepted_endpoints=21102

At the head
-----------

The whole run was made again at 1ff878f, whose RTL differs from d799f6a's in comments only
(598c2f6), in a clone of the same build (cb33a8d, continued by ``git pull``). The netlist
synthesized equal to the one laid out, so no layout stage ran again; the partition's timing views
were written again by cb33a8d's ``flow/scripts/views.tcl`` (clocks propagated, one corner a
session). ``signoff run signoff/gse_reasm.toml -D tree=build -j 5 --out build/signoff/gse_reasm
--record``, 88 minutes beside the top's ECO rounds at 10 threads::

  SIGNOFF PASS gse_reasm: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  figures: bench_throughput_w_mbps=12367 bench_throughput_n_mbps=6396.2 synth_cells=51480
  die_area_um2=2.5119e+06 core_area_um2=2.4436e+06 cell_area_um2=1.2032e+06
  wire_length_um=3.9633e+06 power_mw=43.535 period_ns=8.333 setup_slack_ns=0.33024
  hold_slack_ns=0.073294 timed_endpoints=91874 exceptions=27 excepted_endpoints=21102

Every figure equals that of the run at d799f6a, so ``runs/signoff.csv`` is unchanged. The
mutants check lists eight survivors (``tb/pending``, mutant_survivors). The views that this run's
layout gives, read at the slow corner: ``core_clk`` to ``egr_req_length[4]`` 2.887 to 4.206 ns
over the table's load and slew, typical 1.870 to 2.712 ns, fast 1.290 to 1.828 ns.
