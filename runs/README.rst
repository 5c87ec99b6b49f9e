Runs
====

Each run that decided something has a short record beside this file. Placement figures are for
func_w at the slow corner, with scan flops, clock gates, 5% OCV derates and 3% setup uncertainty,
parasitics estimated from placement and ideal clocks. Hold is the worse of the slow and fast
corners. Overflow is global placement's final overflow. Cell area counts standard cells only. The
routed runs (reasm-route-01 on) give sign-off's figures on extracted parasitics over every mode and
corner, global routing's overflow, the DRC deck's markers and sign-off's standard-cell area.

===============  ==========  =======  ==================  ========  ========  =========  ========  ==========  ============
Run              Level       Commit   Stage reached       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC         Area (um2)
===============  ==========  =======  ==================  ========  ========  =========  ========  ==========  ============
reasm-01         gse_reasm   4b3c1f6  placed              -0.200    -23.47    +0.059     0.098     not routed  not recorded
reasm-02         gse_reasm   e4a4b63  placed              -0.191    -28.85    +0.070     0.099     not routed  not recorded
reasm-03         gse_reasm   2997177  placed              -0.028    -0.069    +0.052     0.099     not routed  782,373
engine-01        gse_engine  583d83d  detailed placement  -1.017    -351.4    +0.058     0.099     not routed  1,104,066
engine-02        gse_engine  414e2e9  placed              -0.192    -1.030    +0.064     0.099     not routed  1,088,704
engine-03        gse_engine  566b8fa  placed              -0.066    -0.073    +0.057     0.100     not routed  1,089,870
reasm-04         gse_reasm   4066ebb  placed              -0.291    -22.87    +0.054     0.099     not routed  779,464
reasm-05         gse_reasm   a2c6b4b  placed              -0.321    -23.18    +0.039     0.099     not routed  779,530
engine-04        gse_engine  4066ebb  placed              -2.686    -373.1    +0.057     0.098     not routed  1,090,480
engine-05        gse_engine  4066ebb  placed              -1.326    -140.4    +0.054     0.098     not routed  1,092,238
engine-06        gse_engine  4066ebb  placed              -2.658    -242.7    +0.065     0.100     not routed  1,085,530
reasm-06         gse_reasm   03df9a7  placed              +0.027    0.000     +0.029     not read  not routed  888,316
engine-07        gse_engine  03df9a7  placed              -0.281    -0.281    +0.053     not read  not routed  1,003,312
reasm-route-01   gse_reasm   572c3bf  routed, GDS         -0.579    -49.44    -0.518     0         0           899,267
reasm-route-02   gse_reasm   572c3bf  routed, GDS         -0.612    -14.02    -0.104     0         0           890,927
reasm-route-03   gse_reasm   b083f15  routed, GDS         -0.624    -11.15    -0.100     0         not run     not run
reasm-route-04   gse_reasm   a029f58  routed, ECO, GDS    -1.119    -21.06    -0.204     0         0           1,021,600
engine-route-01  gse_engine  4e60399  routed, GDS         -0.998    -147.7    -0.732     0         4 (router)  not read
reasm-route-05   gse_reasm   211f437  routed, ECO, GDS    -0.389    -0.389    +0.054     0         0           1,044,400
engine-route-02  gse_engine  0a1ad06  global route        -1.650    -439.5    +0.020     149       not routed  not read
engine-route-03  gse_engine  23ad5f7  detailed route      -4.016    -894.8    -0.269     0         944 (pass)  not read
engine-route-04  gse_engine  568901c  routed, ECO, GDS    -0.910    -50.24    -0.150     0         not read    1,305,500
reasm-route-06   gse_reasm   414970b  routed, ECO, GDS    -0.0786   -0.0786   +0.055     0         0           1,043,715
engine-route-05  gse_engine  414970b  global route        -1.171    -4.246    -0.003     0         not routed  not read
engine-route-06  gse_engine  d045fec  global route        -0.647    -5.294    +0.015     0         not routed  not read
engine-route-07  gse_engine  5d5ff2e  routed, ECO, GDS    +0.060    0.000     -0.061     0         0           1,291,884
engine-route-08  gse_engine  b189f02  routed, ECO, GDS    -0.041    -0.041    -0.055     0         0           1,578,500
engine-route-09  gse_engine  10265a1  routed, ECO, GDS    +0.094    0.000     -0.032     0         not run     not read
reasm-route-07   gse_reasm   1ff22ed  routed, ECO 2, GDS  -0.183    -0.391    +0.064     0         0           1,042,975
engine-route-10  gse_engine  1ff22ed  routed, ECO 2, GDS  -0.275    -6.637    +0.070     0         not run     not read
reasm-route-08   gse_reasm   3e81e23  routed, ECO 2, GDS  -0.356    -0.356    +0.036     0         not run     not read
reasm-route-09   gse_reasm   795fb08  routed, ECO 3, GDS  +0.093    0.000     +0.069     0         0           1,055,230
reasm-route-10   gse_reasm   ba8515c  routed, ECO 3, GDS  +0.093    0.000     +0.057     0         0           1,055,030
engine-route-11  gse_engine  eb26739  routed, ECO 2, GDS  -0.247    -0.442    +0.044     0         not run     not read
engine-route-12  gse_engine  ba8515c  detailed route      -0.229    -0.271    -0.109     0         not routed  not read
engine-route-13  gse_engine  2cf1a9e  routed, ECO 2, GDS  -0.2845   -0.742    -0.023     0         not run     not read
engine-route-14  gse_engine  4673565  ECO 3, routing      -0.28     not read  +0.03      not read  not routed  not read
engine-route-15  gse_engine  3aeb6d6  routed, ECO 2, GDS  -0.0490   -0.049    +0.055     0         0           1,312,630
engine-route-16  gse_engine  c84ea7d  routed, ECO 2, GDS  +0.006    0.000     -0.071     0         not run     not read
engine-route-17  gse_engine  4224c0f  routed, ECO 3, GDS  +0.1986   0.000     -0.0105    0         0           1,313,580
engine-route-18  gse_engine  cfc5323  routed, ECO 4, GDS  +0.1860   0.000     +0.0819    0         0           1,313,750
engine-route-19  gse_engine  c7d3108  routed, ECO 4, GDS  +0.1954   0.000     +0.0848    0         0           1,314,300
reasm-route-11   gse_reasm   0ec7d6e  routed, ECO 3, GDS  +0.0871   0.000     +0.0729    0         0           1,055,530
engine-route-20  gse_engine  0ec7d6e  routed, ECO 4, GDS  +0.1600   0.000     +0.0659    0         1 (M2.b)    1,315,430
engine-route-21  gse_engine  a0cc8b7  routed, ECO 4, GDS  +0.0882   0.000     +0.0689    0         0           1,315,540
reasm-route-12   gse_reasm   8b963f3  routed, ECO 3, GDS  +0.0871   0.000     +0.0729    0         0           1,055,530
engine-route-22  gse_engine  8b963f3  routed, ECO 4, GDS  not run   not run   not run    0         not run     not read
reasm-route-13   gse_reasm   d799f6a  routed, ECO 3, GDS  +0.3302   0.000     +0.0733    0         0           1,203,200
engine-route-23  gse_engine  712dd0d  ECO 2 (stopped)     -0.81     not read  +0.01      0         not run     not read
engine-route-24  gse_engine  0b475a0  routed, ECO 4, GDS  -1.482    -7.436    -0.229     0         0           1,578,500
engine-route-25  gse_engine  89701ed  routed, ECO 4, GDS  -0.2499   -0.3396   -0.252     0         0           1,559,898
engine-route-26  gse_engine  89701ed  routed, ECO 4, GDS  -0.916    -29.21    +0.045     0         not run     not read
engine-route-27  gse_engine  956743d  global route        -2.270    -261.6    +0.041     0         not routed  not read
engine-route-28  gse_engine  0737dff  ECO 1 (trial)       -1.15     -18.09    -0.52      0         not run     not read
engine-route-29  gse_engine  dace463  ECO 1 (stopped)     -0.86     -15.94    -0.01      0         not run     not read
engine-route-30  gse_engine  1814654  global route        -0.299    -5.544    +0.023     0         not routed  not read
engine-route-31  gse_engine  3db8787  ECO 1 (stopped)     -0.86     -15.94    -0.01      0         33 router   not read
===============  ==========  =======  ==================  ========  ========  =========  ========  ==========  ============

engine-01 failed in detailed placement first; its figures are from the same netlist placed after
the two fixes that its record describes.

Up to engine-03 the top's own area started at 24%. From reasm-04 and engine-04 on, both levels
start at 52%, and ``reasm-04.rst`` and ``engine-04.rst`` record those runs. engine-05 and
engine-06 place engine-04's floorplan at target densities of 0.72 and 0.80. reasm-06 and engine-07
build both levels in one tree with the trimmed top and the partition's egress fixes
(``engine-07.rst``); their logs do not give the final overflow of global placement.

reasm-route-05 and engine-route-02 are the build of ``make -j2 signoff`` from a clean checkout, with
sign-off's corner capacitance factors in the flow (``eco-trial-01.rst``); engine-route-02's
figures are the flow's after the tree (setup, TNS, hold) and global route's overflow in gcells,
where the stage stopped. ``engine-route-01.rst`` also records the rest of that layout's sign-off
(engine-full-01).

engine-route-03 resumed engine-route-02's tree in the same build with the scan clock balanced
in shift, and was stopped in detailed routing (``engine-route-03.rst``); its figures are the
global route stage's at its end (setup, TNS, hold), the overflow at the Metal3 adjustment that
it routed with, and the detailed router's violations after its ninth pass.

engine-route-04 is the top of the clean clone's build at 568901c, routed through the ECO stage
with GDS and views (``engine-route-04.rst``); its figures are sign-off's from the partial runs
that the record lists, and DRC had not finished.

From reasm-route-04 on, the flow's stages after placement carry the commit of their scripts;
the RTL is that of d33ef65 up to engine-route-04, 462141d for engine-route-05 and -06, and
2f30508 for engine-route-07 and -08 (the partition's RTL is d33ef65's throughout).

reasm-route-06 is the partition of the clean clone's build at 414970b, signed off in full
(``reasm-route-06.rst``); the build of engine-route-06 made the same partition again, database
for database, and that of engine-route-07 made one with the same sign-off figures.
engine-route-05 and engine-route-06 stopped at global route on its setup limit, and their
figures are that stage's (``engine-route-05.rst``, ``engine-route-06.rst``). engine-route-07 is
the top of a clean clone's build at 5d5ff2e, routed through the ECO stage with GDS and views and
judged by a whole ``signoff run``; its figures are sign-off's (``engine-route-07.rst``).
engine-route-08 rebuilt that top from the tree stage at b189f02; its figures are from two
partial sign-off runs (``engine-route-08.rst``).
engine-route-09 rebuilt that top from the tree stage with the clock root of 10265a1 on the
partition of reasm-route-06; its figures are the flow's final report (``engine-route-09.rst``), and no
``signoff run`` judged it. reasm-route-07 rebuilt the partition from the tree stage with the
scripts of 1ff22ed, through the ECO's second round, and its figures are a whole ``signoff run``'s
(``reasm-route-07.rst``). ``eco-trial-02.rst`` records why the ECO has a second round.
engine-route-10 rebuilt the top from the tree stage with the scripts of 1ff22ed on reasm-route-07
(the second round again after 9830632); its figures are from two partial sign-off runs
(``engine-route-10.rst``).
reasm-route-08 and -09 rebuilt reasm-route-07's partition from the ECO stage, with the scripts of
3e81e23 and 795fb08: the first from a partial sign-off run (``reasm-route-08.rst``), the second
judged by a whole ``signoff run`` (``reasm-route-09.rst``); the top was not built on either.
reasm-route-10 rebuilt it again from the ECO stage at ba8515c; its figures are a whole
``signoff run``'s, the first to end in SIGNOFF PASS (``reasm-route-10.rst``).
engine-route-11 rebuilt the top of engine-route-10 from the tree stage on reasm-route-07, with
the scripts of 3e81e23 to eb26739 by stage; its figures are from a partial sign-off run
(``engine-route-11.rst``).
engine-route-12 rebuilt the top from the tree stage at ba8515c on reasm-route-09; its figures are
global route's (func_w, parasitics from the global routes, hold at the fast corner). Its detailed
route reached no violations and was stopped at half of the first pass of the reroute after the
first antenna repair, while reasm-route-10 rebuilt its partition's ECO; the top was not taken
further on reasm-route-09, and no record beyond this row was kept.
engine-route-13 rebuilt the top from the tree stage on reasm-route-10 (scripts of 93f2f1d, the
second ECO round's restart at 2cf1a9e), with a buffering setup repair in the second round; its
figures are from a partial sign-off run (``engine-route-13.rst``). It is worse than
engine-route-11 on setup, hold and SRAM input slew, for the causes that its record gives.
engine-route-14 ran the ECO's third round at 4673565 on engine-route-13's second-round
database, in a copy of its tree (4 threads); its figures are that round's own at its start, on the
routed extraction. The round added 48 SRAM input buffers, now beside their pins, and 20 buffers
for slew; its buffering setup repair stopped at -0.135 ns, the removal of rebuffer chains took
out 30 rebuffer cells, and the pass without buffering stopped at -0.025 ns on its figures, with
175 nets changed. It was stopped in the second pass of its detailed route to leave the cores to
engine-route-13's whole sign-off run at the end of the session, and has no record beyond this.
engine-route-15 rebuilt the ECO on engine-route-13's routed top (first round at 62fd49f, second
at 3aeb6d6 with its shift pass, 6 threads); its figures are a whole ``signoff run``'s, whose only
misses were setup and two pending rows that no longer failed (``engine-route-15.rst``).
engine-route-16 rebuilt the top from the tree stage with the finer shift balance of 3aeb6d6 (6
threads). Its first round stopped twice: with GRT-0703 when ``remove_buffers`` took out the one
delay cell on a critical path inside the incremental global route (fixed in 2f76126, which
resizes it to a buffer), and with EST-0104 right after that resize (fixed in c84ea7d, which
estimates again); it then ran two rounds (``ECO_THIRD_ROUND=0`` on the
command line, since the third round of 4224c0f would not have ended in the session). Its
figures are the flow's final report (func_w); no sign-off run was made on it. Its flat timing in
shift (flat-11) is the test of the finer balance.
engine-route-17 ran the third round of 4224c0f on engine-route-15's second-round database, in a
copy of its tree; its figures are a whole ``signoff run``'s (``engine-route-17.rst``).
engine-route-18 ran the round of hold alone of cfc5323 on engine-route-17's third-round
database, in a copy of its tree; its whole ``signoff run`` ends in SIGNOFF PASS, the top's first
(``engine-route-18.rst``).
engine-route-19 rebuilt the whole ECO at c7d3108 on engine-route-16's tree, global route and
route, whose stamps equal the head's (8 threads); it is the first top built at the head's
scripts from the tree stage on, and its whole ``signoff run`` ends in SIGNOFF PASS with every
own check passing (``engine-route-19.rst``).
reasm-route-11 and engine-route-20 are the build of ``make -j4 signoff NUM_CORES=10
SIGNOFF_CORES=5`` in a fresh clone of 0ec7d6e with an empty build folder; the build began under
``make -j2 signoff NUM_CORES=6`` and was continued in the same folder from each stage's stamp, so
the partition's stages up to its route and the top's up to its placement ran at 6 threads and
the rest at 10. The partition's whole run failed only ``record`` (one antenna diode fewer under
the shift mode's reset exceptions) and its second whole run with ``--record`` ends in SIGNOFF
PASS (``reasm-route-11.rst``). Under 0ec7d6e's Makefile the top's sign-off did not start after
the partition's failed run, and ran by the same command beside the own checks; it ends in
SIGNOFF FAIL on one clock pin's slew at the typical corner and one Metal2 DRC marker, both in
``tb/pending`` (``engine-route-20.rst``).
engine-route-21 takes that build's folder forward at the head's scripts, each stage from its
stamp (10 threads): the round of hold alone again with its clock pin move (0066309), the finish
stage with the top's metal patch (9c23c56) and the GDS without dates (a0cc8b7). The partition's
finish ran again on an unchanged database, and its whole sign-off ran again on the new stream
(SIGNOFF PASS, the figures of reasm-route-11). The top's first whole run failed only on the two
pending rows, which had nothing left to hold; with the rows removed, its second whole run ends in
SIGNOFF PASS, 30 checks (``engine-route-21.rst``).
reasm-route-12 is the partition of ``make -j4 signoff NUM_CORES=10 SIGNOFF_CORES=5`` in a fresh
clone of 8b963f3 with an empty build folder, at 10 threads from the start: its routed database,
GDS and views are equal byte for byte to reasm-route-11's, and its whole run in the make ends in
SIGNOFF PASS, 28 checks (``reasm-route-12.rst``). The top of the same make, engine-route-22,
reached GDS and views with every routed database equal byte for byte to engine-route-21's and
its own notch patch; the make was stopped in its sign-off at the end of the working session
(``engine-route-22.rst``).
``repairs-01.rst`` records the four RTL defects found after ad79ee3's layouts, their bench cases
failing on that RTL, and the repairs, among them the partition's hold of 64 PDUs for mode N's
long frames.
reasm-route-13 is the partition of the repaired RTL, in a fresh clone's build of 712dd0d at 10
threads; its whole run with ``--record`` at d799f6a ends in SIGNOFF PASS (``reasm-route-13.rst``).
engine-route-23 is the top of that build, stopped in its second ECO round with GRT-0703
(``engine-route-23.rst``). engine-route-24 takes it on from that round in the same folder (its
rounds 2 and 3 at d799f6a, round 4 with the useful-skew step at 0b475a0); its figures are the flat
own checks' (flat-16: func_w setup at the slow corner, shift hold), since its tree and repairs were
made against partition views with ideal clocks, which the flow's own figures cannot show
(``engine-route-24.rst``).
engine-route-25 is the top of a fresh clone's build of cb33a8d, whose partition views carry the
partition's clock insertion, from the tree stage to GDS (rounds at 1ff878f and 89701ed). Its
setup figures are sign-off's, equal to the flow's and the flat ones; its hold is the flat shift
figure inside the partitions, which sign-off, timing the partitions by their views, reads as
+0.042 ns (``engine-route-25.rst``). engine-route-26 is its round 4 again with earlier launch
clocks, whose routed setup fell to -0.916 ns (the flow's figures; ``engine-route-26.rst``).
engine-route-27 is a fresh clone's build on a new machine at 956743d (10 threads: the pointer
packet queue of d18a40c and the tree stage's scan_clk pin drivers), whose global route stopped
on its setup limit, every failing path in the event counters' incrementer, whose cells the tree's
legalization had moved by up to 170 um; its figures are that stage's (``engine-route-27.rst``).
The partition of the same build, made again from an empty folder at 10 threads, is reasm-route-13
once more: its whole ``signoff run`` (the make's, without ``--record``, 86 minutes) ends in SIGNOFF
PASS with 29 checks, ``record`` among them, every figure equal to the recorded ones.
engine-route-28 took engine-route-27's placement through 0737dff's tree stage, which holds the
logic in place while the tree is legalized; global route passed its limit, but the tree's latency
rose to 7.36 ns on the routed extraction, and the trial was rejected (25437ae). Its figures are the
first ECO round's at its start, on the routed extraction (``engine-route-28.rst``).
engine-route-29 took the same placement through the tree stage with the cells of paths under
1.0 ns of setup slack held during its legalization (``TREE_HOLD_SLACK``, 14 threads): global route
passes at -0.299 ns with engine-route-27's tree latency. Detailed routing ended clean; the first
ECO round repaired setup on its estimates, and its routing stalled in one worker of the router's
guide-tiles pass for over 100 minutes and was stopped. Its figures are that round's at its start,
on the routed extraction (``engine-route-29.rst``).
engine-route-30 is the head's flow rebuilt from an empty folder at 10 threads: the partition
equal byte for byte to reasm-route-13's, the top's tree and global route equal in every figure
to engine-route-29's at 14 threads (``engine-route-30.rst``).
``drt-trial-01.rst`` records engine-route-29's first ECO routing session again with the router's
passes split in two calls (e71c1c2), unfinished.
engine-route-31 is a new machine's build of 3db8787 from an empty folder at 10 threads: the
partition with reasm-route-13's figures and SIGNOFF PASS (29 checks), the top equal to
engine-route-29 through the first ECO round's repair; that round's routing in two calls left 33
violations in two dense spots and its antenna reroute stalled in the guide-tiles pass. Its
figures are that round's at its start (``engine-route-31.rst``).
``drt-trial-02.rst`` records that round's routing again with the neighbourhood of each violation
routed anew (``ECO_DRT_CLEAR_MARGIN``, 4823a67): the same violations came back, and it stays off.
``skew-trial-01.rst`` records the last ECO round's core skew steps (1814654) tried on
engine-route-29's routed database.
``handoff-01.rst`` records the views of every mode and the flat hand-off constraints, tried on the
partition's synthesized netlist, and their load check failing on a bad input.
``notch-01.rst`` records the finish stage's notch patches, found on each routed layout
(8b963f3), in place of 9c23c56's list for one layout.
``engine-tree-01.rst`` records the trials of the top's clock tree, which stopped after the tree.

``floorplan-check.rst`` records the floorplan check and the CI placement run failing on bad
inputs. ``gse_reasm_placed.png`` and ``gse_engine_placed.png`` show reasm-06 and engine-07.

Own checks
----------

=============  ==========  =======  ===============================  ==========================================
Run            Level       Commit   Netlist                          Result
=============  ==========  =======  ===============================  ==========================================
xcheck-01      gse_engine  f8a356c  RTL, synthesized                 no unknown control output after reset
scan-sim-01    both        f8a356c  partition placed, top globally   all 20 chains intact
                                    placed
idle-power-01  gse_engine  3bdf452  synthesized                      idle 5.92 mW, 9.4% of workload (62.69 mW)
xcheck-02      both        ed647bb  final (engine-route-01)          no unknown control output after reset
scan-sim-02    both        ed647bb  final (engine-route-01)          all 20 chains intact, 3,409 shift cycles
idle-power-02  both        ac7d6ab  final with parasitics            idle 23.45 mW, 8.6% of workload (271.62 mW)
flat-02        both        ac7d6ab  final (engine-route-01)          targets pass; flat timing and clock tree
                                                                     fail (``tb/pending``)
xcheck-03      both        568901c  final (engine-route-04)          no unknown control output after reset
scan-sim-03    both        568901c  final (engine-route-04)          all 20 chains intact, 3,409 shift cycles
flat-03        both        568901c  final (engine-route-04)          targets pass; flat timing fails on setup
                                                                     inside the partitions only, hold met in
                                                                     every mode; clock tree fails (func_w)
xcheck-04      both        5d5ff2e  final (engine-route-07)          no unknown control output after reset
scan-sim-04    both        5d5ff2e  final (engine-route-07)          all 20 chains intact, 3,420 shift cycles
idle-power-03  both        5d5ff2e  final with parasitics            idle 24.91 mW, 8.8% of workload (282.98 mW)
flat-04        both        5d5ff2e  final (engine-route-07)          targets pass; flat timing and clock tree
                                                                     fail in every mode (``tb/pending``)
flat-05        both        b189f02  final (engine-route-08)          clock tree fails in every mode; flat timing
                                                                     fails in func_w and func_n, shift in part
flat-08        both        eb26739  final (engine-route-11)          clock tree passes in every mode and corner
                                                                     (skew 0.595 ns slow); flat timing not run
xcheck-05      both        2cf1a9e  final (engine-route-13)          no unknown control output after reset
scan-sim-05    both        2cf1a9e  final (engine-route-13)          all 20 chains intact, 3,420 shift cycles
idle-power-04  both        2cf1a9e  final with parasitics            idle 22.34 mW, 7.9% of workload (282.48 mW)
flat-09        both        2cf1a9e  final (engine-route-13)          flat timing fails: func_w setup -0.284 ns;
                                                                     shift hold -0.134 ns fast inside the
                                                                     partitions; clock tree not run
xcheck-06      both        4224c0f  final (engine-route-17)          no unknown control output after reset
scan-sim-06    both        4224c0f  final (engine-route-17)          all 20 chains intact
flat-10        both        4224c0f  final (engine-route-17)          flat timing fails: setup met (+0.103 ns);
                                                                     hold -0.011 ns fast in func_w and func_n
                                                                     (the top's SRAM input); shift hold
                                                                     -0.146 ns fast inside the partitions;
                                                                     clock tree fails on skew, 0.608 ns slow
flat-11        both        c84ea7d  final (engine-route-16)          flat timing, shift only, fails: hold
                                                                     -0.071 ns fast (the top's SRAM inputs);
                                                                     inside the partitions +0.091 ns
                                                                     (u_reasm1, u_reasm2) to -0.027 ns
                                                                     (u_reasm0)
xcheck-07      both        09581cb  final (engine-route-18)          no unknown control output after reset
scan-sim-07    both        09581cb  final (engine-route-18)          all 20 chains intact, 3,420 shift cycles
idle-power-05  both        09581cb  final with parasitics            idle 22.33 mW, 7.9% of workload (282.10 mW)
                                    (engine-route-18)
flat-12        both        09581cb  final (engine-route-18)          flat timing meets in func_w and func_n,
                                                                     fails in shift: hold -0.127 ns fast inside
                                                                     the partitions (coarse shift balance);
                                                                     clock tree fails on skew, 0.600 ns slow
                                                                     (over 0.6 ns by under 0.5 ps)
xcheck-08      both        09581cb  final (engine-route-19)          no unknown control output after reset
scan-sim-08    both        09581cb  final (engine-route-19)          all 20 chains intact, 3,420 shift cycles
idle-power-06  both        09581cb  final with parasitics            idle 22.35 mW, 7.9% of workload (282.15 mW)
                                    (engine-route-19)
flat-13        both        09581cb  final (engine-route-19)          targets, flat timing and clock tree pass in
                                                                     every mode and corner: shift hold +0.015 ns
                                                                     fast, skew 0.592 ns slow, insertion
                                                                     4.545 ns slow
xcheck-09      both        0ec7d6e  final (engine-route-20)          no unknown control output after reset
scan-sim-09    both        0ec7d6e  final (engine-route-20)          all 20 chains intact, 3,420 shift cycles;
                                                                     partition alone 4 chains, 2,509 cycles
idle-power-07  both        0ec7d6e  final with parasitics            idle 22.31 mW, 7.9% of workload (281.95 mW)
                                    (engine-route-20)
flat-14        both        0ec7d6e  final (engine-route-20)          targets, flat timing and clock tree pass in
                                                                     every mode and corner: shift hold +0.016 ns
                                                                     fast, skew 0.571 ns slow, insertion
                                                                     4.557 ns slow
xcheck-10      both        a0cc8b7  final (engine-route-21)          no unknown control output after reset
scan-sim-10    both        a0cc8b7  final (engine-route-21)          all 20 chains intact, 3,420 shift cycles;
                                                                     partition alone 4 chains, 2,509 cycles
idle-power-08  both        a0cc8b7  final with parasitics            idle 22.31 mW, 7.9% of workload (281.94 mW)
                                    (engine-route-21)
flat-15        both        a0cc8b7  final (engine-route-21)          targets, flat timing and clock tree pass in
                                                                     every mode and corner: shift hold +0.009 ns
                                                                     fast, skew 0.519 ns slow, insertion
                                                                     4.551 ns slow
xcheck-11      both        0b475a0  final (engine-route-24)          no unknown control output after reset
scan-sim-11    both        0b475a0  final (engine-route-24)          partition alone 4 chains, 3,002 cycles;
                                                                     the 20 chains not finished
idle-power-09  both        0b475a0  final with parasitics            idle 24.84 mW, 8.7% of workload (286.63 mW)
                                    (engine-route-24)
flat-16        both        0b475a0  final (engine-route-24)          targets pass; flat timing fails (func_w
                                                                     setup -1.482 ns slow, shift hold
                                                                     -0.229 ns slow), clock tree fails (skew
                                                                     1.091 ns slow), insertion 4.960 ns slow
xcheck-12      both        89701ed  final (engine-route-25)          no unknown control output after reset
scan-sim-12    both        89701ed  final (engine-route-25)          all 20 chains intact, 4,102 shift cycles;
                                                                     partition alone 4 chains, 3,002 cycles
idle-power-10  both        89701ed  final with parasitics            idle 24.89 mW, 8.7% of workload (286.01 mW)
                                    (engine-route-25)
flat-17        both        89701ed  final (engine-route-25)          targets pass; flat timing fails (func_w
                                                                     setup -0.250 ns slow, shift hold
                                                                     -0.252 ns slow), clock tree fails (skew
                                                                     1.017 ns slow), insertion 4.916 ns slow
=============  ==========  =======  ===============================  ==========================================

The records of xcheck-01, scan-sim-01 and idle-power-01 each show their check failing on a bad
input; the later rows ran the same scripts. flat-02 is the own sign-off checks on build/final in
every mode and corner (``engine-route-01.rst``); the flat timing and clock tree records of
engine-route-01 show those checks failing. xcheck-03, scan-sim-03 and flat-03 ran the same scripts on the
clean clone's build of engine-route-04 (``engine-route-04.rst``); the clock tree check's shift
sessions had not finished when the record was written. xcheck-04, scan-sim-04, idle-power-03 and
flat-04 ran the same scripts on engine-route-07 (``engine-route-07.rst``).
