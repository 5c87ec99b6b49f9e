# gamelan-gse: GSE reassembly and re-encapsulation engine

The engine takes GSE packets (ETSI TS 102 606-1) from the 32 carriers of a regenerative satellite
payload's demodulator bank, reassembles fragmented PDUs, hands each complete PDU to the on-board
router and re-encapsulates the routed PDUs into GSE fragments cut to the frame payload of each of
eight beams, sent 16 bytes a core cycle to the modulator. It is built in IHP SG13G2 at 120 MHz
(mode W, 12 Gb/s) with a 60 MHz eclipse mode (mode N, 6 Gb/s) and scan shift, all three timed on
one layout and one clock tree. Four identical hardened partitions (`gse_reasm`, eight carriers
each) stand in a row along the north edge, and the top level (`gse_engine`) with the packet
buffer, router interface, beam queues, re-encapsulator and APB registers fills the band beneath.
The design holds 20 SRAMs of the kit.

![Routed top level](runs/engine-route-21_final.png)

The picture is the routed top level of run engine-route-21: the four
partitions' abstracts along the north edge, the top's logic in the band beneath and the
packet-buffer banks on the south edge. The routed partition of reasm-route-04 is in
`runs/gse_reasm_routed.png`.

## Status

**The head's design is not signed off.** Four RTL defects found in simulation were repaired
after the layouts below: a route decision taken one cycle before its descriptor's beat 0 was
applied to it, mode N lost PDUs on 7,274-byte carrier frames at the rated load, an APB reset
during a core-side field transfer wrote a cleared value into a core field, and the input FIFO
overwrote unread entries when a frame outran the parser. The repairs are the route table of one
entry per handle with two descriptor records per partition, a partition hold of 64 verified
PDUs, handshake values that no reset changes, and the input FIFO's cut frames (specification,
Router interface, Frame bursts, Resets and Cut frames). The bench has a case for each. With
them came SRAM read ports held to 0.064 pF in every mode's constraints, timing views with the
arcs of every mode, and hand-off constraints written flat (`runs/handoff-01.rst`). On this RTL
the partition is laid out to GDS and views (reasm-route-13, 51,480 cells on a die derived again
from the larger netlists, 1263.36 x 1988.28 um): its whole sign-off run passes 27 checks (setup
+0.3302 ns, hold +0.0733 ns in every mode and corner, 43.54 mW) and fails only `record`, since
`runs/signoff.csv` still holds the earlier layout's figures. The top of the same build stopped in
its second ECO round on a router error (engine-route-23) and has no GDS or sign-off yet. Every
other layout, sign-off run and figure below is of the RTL before the repairs (ad79ee3 and
earlier), and `tb/pending` lists what is open.

The layouts of that earlier RTL: both levels of the clean build of `make signoff` end in **SIGNOFF PASS** in whole `signoff
run`s: the partition (reasm-route-11) and the top (engine-route-21, the clean build's top taken
forward at the head's scripts). The top also passed on engine-route-19 and -18, built in copied
trees on reasm-route-10. Every own check passes on both. A clean build in one make at one thread
count (reasm-route-12 and engine-route-22, 8b963f3) has built both levels to GDS and views and
passed the partition's whole sign-off; the top's whole sign-off and the own checks of that make
did not run before it was stopped.

- **Clean build in one make** (reasm-route-12 and engine-route-22: a fresh clone of 8b963f3
  with an empty build folder, `make -j4 signoff NUM_CORES=10 SIGNOFF_CORES=5`, 10 threads from
  the start). The partition reached GDS and views in 80 minutes; its whole sign-off in the make
  ends in **SIGNOFF PASS**, 28 checks (setup +0.0871 ns, hold +0.0729 ns, 43.10 mW), and its
  routed database, GDS and views are equal byte for byte to reasm-route-11's. The top reached
  GDS and views in 4 hours 31 minutes from the make's start; each of its routed databases, from
  the route to the round of hold alone, is equal byte for byte to engine-route-21's, and its finish stage found
  and filled the one M2.b place by itself (`runs/notch-01.rst`). The make was stopped at the
  end of the working session in the top's sign-off (`runs/engine-route-22.rst`).
- **Clean build** (reasm-route-11 and engine-route-20: a fresh clone of 0ec7d6e with an empty
  build folder, `make -j4 signoff NUM_CORES=10 SIGNOFF_CORES=5`, begun at 6 threads in an earlier
  session and continued from the stages' stamps): both levels routed with GDS and views. The
  partition's whole run failed only `record` (excepted endpoints 18,010 against 18,012: one
  antenna diode fewer on a reset net), and its second whole run with `--record` passes 27
  checks: setup +0.0871 ns, hold +0.0729 ns in every mode and corner, power 43.10 mW, IR 0.036%
  (`runs/reasm-route-11.rst`). The top's whole run (engine-route-20) passed 27 checks and
  failed `clocks` on one register clock pin's slew (157.24 ps against 150 ps at the typical
  corner) and `drc` on one Metal2 M2.b notch within one net (0.2099 um against 0.21 um)
  (`runs/engine-route-20.rst`).
- **Top of the clean build, closed** (engine-route-21, `runs/engine-route-21.rst`): the round
  of hold alone now moves a register clock pin over 0.17 ns of slow-corner slew to the nearest
  tree buffer that its net drives (`flow/scripts/clock_pin_slew.tcl`; it moved
  `u_reencap.evt_reencap[1]` 38.4 um to a leaf buffer of its tree), and the finish stage drew
  a list of metal patches for this one layout (one Metal2 rectangle that fills the notch; since
  replaced by patches that the finish stage finds on each layout itself). Both ran from their stamps in the clean build's folder at 10 threads;
  the GDS is now written without dates, and the partition's whole run on its new stream ends
  in SIGNOFF PASS again with the same figures. The top's whole run ends in **SIGNOFF PASS**, 30
  checks: setup +0.0882 ns, hold +0.0689 ns in every mode and corner, power 258.4 mW, IR 0.126%
  VDD and 0.148% VSS, no register clock pin over 150 ps, no DRC marker. The own checks of
  `make signoff`, run by their own commands in the same tree, pass: flat timing (func_w setup +0.088 ns, shift hold +0.009 ns), flat
  clock tree (skew 0.519 ns, insertion 4.551 ns), targets, idle power 7.9%, the four-state
  check and the scan shift simulation (flat-15, idle-power-08, xcheck-10, scan-sim-10).
- **RTL freeze.** The RTL was frozen at commit d33ef65, which every run up to engine-route-04
  used. Two changes came after it, each with a report as its reason: 462141d splits the top's
  counter update over two core cycles, since 745 of the 780 worst endpoints at the top's global
  route were its one-cycle read, increment and write-back (engine-route-03); 2f30508 registers the
  packet buffer's fetch decision a cycle ahead from the reader's next state, since the top's
  global route stopped at -0.647 ns on the words-left adder in series with the link table's read
  (engine-route-06). The partition's RTL is that of d33ef65. From the freeze on, coverage runs in
  CI (99.3% of lines and 97.3% of branches in the partition, 99.5% and 98.2% at the top, on
  462141d), and an RTL change needs a reason from a report, a review or a failing test, given in
  its commit. On 2f30508 the top's bench passes its 21 items, coverage reads 99.5% of lines and
  98.3% of branches, and the mutants 30 of 30 and 20 of 20 in control logic (`signoff run --only
  lock,design,bench,mutants,coverage`).
- **Flow.** The flow reads each corner's wire capacitance as sign-off does (1.12 times the
  extraction rules' at the slow corner, 0.88 at the fast), and on the partition's routed layout
  its timing then equals sign-off's (eco-trial-01). The ECO stage repairs the functional mode,
  then the shift mode's hold, and routes every net again within its global route; a second round
  repairs slew (every net to 1.0 ns at the partition, 1.5 ns at the top, each library limit less
  10%), setup and hold once more on that routed layout's own extraction, and like the first
  round repairs the shift mode's hold before it routes again (eco-trial-02; the shift pass in the
  later rounds since 3aeb6d6), and both levels run that round a third time, the top's with a
  buffer beside each slow driver of a failing path; at the top a last round repairs hold alone,
  with 0.10 ns at the SRAM inputs (`flow/scripts/eco_hold.tcl`), after it moves any register
  clock pin over 0.17 ns of slow-corner slew to a tree buffer beside it
  (`flow/scripts/clock_pin_slew.tcl`). The finish stage measures the routed layout as the kit's
  space or notch rule does and fills each place that the router left within one net with a
  rectangle of the net's own metal (`flow/scripts/notch_patches.tcl`,
  `flow/scripts/notch_patches.py`; on engine-route-21's routed database it finds the one M2.b
  place of engine-route-20, drawn there again, and on the final layouts of reasm-route-11 and
  engine-route-19 none), and the GDS is written without dates. In the first round the top's
  clock tree is balanced once more on the routed extraction (`flow/gse_engine/eco_clock.tcl`),
  SRAM constant inputs get tie cells beside their pins, SRAM inputs that are far from their
  driver or slow get a buffer beside the pin, and delay cells on paths with less than 0.5 ns of
  setup slack go before the hold repair puts back what hold needs. At the top the clock muxes'
  gates take their clock without the tree's buffers ahead of them and their own flops hang
  behind one buffer (`flow/gse_engine/clock_root.tcl`); in the partition the entry gate sits on
  the `core_clk` pin's net.
- **Partition** (reasm-route-10: the tree and routing of reasm-route-07 with the ECO rebuilt at
  ba8515c, whole `signoff run`): **SIGNOFF PASS**, 27 checks, among them LVS, DRC, antenna,
  equivalence, crossings, the bench on the final netlist, gate-level simulation, mutants,
  power (43.10 mW), IR drop (0.037%), clocks and every slew, capacitance and fanout item; setup
  +0.0929 ns and hold +0.0569 ns in every mode and corner (`runs/reasm-route-10.rst`). The run
  was in a copied build tree, where `lock` is not applicable; the lock check passes in the
  repository. reasm-route-09 (ECO at 795fb08) met timing with one SRAM write enable at 0.608 ns
  against 0.595 ns of slew; reasm-route-07 (the partition under the top of engine-route-10 and
  -11) missed setup by 0.183 ns; reasm-route-08 tried the second round's slew repair alone and
  missed by 0.356 ns.
- **Top** (engine-route-19: engine-route-16's tree stage, with the finer shift balance, its
  global route and route, and the ECO rebuilt in four rounds at c7d3108; the tree stage and the
  ECO are those of the head's scripts; whole `signoff run`, `runs/engine-route-19.rst`):
  **SIGNOFF PASS**, 29 checks: design, size, structure, equivalence, antenna, grid, placement,
  crossings, LVS, electrical, parasitics, corners, slack, routing, power (258.6 mW), clocks,
  constrained, exceptions, SDC, the bench on the final netlist (21 items), coverage, IR drop
  (0.127% VDD, 0.146% VSS), macros, gate-level simulation, the RTL comparison, mutants, DRC,
  levels and goals. Setup +0.1954 ns and hold +0.0848 ns in every mode and corner. The run was
  in a copied build tree, where `lock` is not applicable. The ECO's first round now pads each
  partition's scan_clk pin as its core_clk pin and brings each branch of the top's tree to the
  balance window's start (c7d3108), and a last round repairs hold alone with 0.10 ns at the SRAM
  inputs (cfc5323), since each earlier round's reroute had moved an SRAM input's hold by more
  than its 0.03 ns margin (-0.0105 ns at sign-off on engine-route-17, -0.0646 ns on this run's
  third round). engine-route-18, the same last round on engine-route-17's database, also ends
  in SIGNOFF PASS (setup +0.1860 ns, hold +0.0819 ns; `runs/engine-route-18.rst`), but its older
  tree stage and first round miss the flat shift hold and skew below.
- **Own checks** on engine-route-19 with reasm-route-10 (xcheck-08, scan-sim-08, idle-power-06,
  flat-13), all passing: the four-state check on the final netlists; the scan shift simulation
  on all 20 chains (3,420 shift cycles); idle power 7.9% of the workload's (22.35 of
  282.15 mW); flat timing in every mode and corner (setup +0.103 ns slow inside the partitions;
  hold +0.057 ns in func_w and func_n and +0.015 ns in shift at the fast corner, inside
  u_reasm0 from the carrier side to the core side); the flat clock tree (core skew 0.592 ns
  slow, 0.428 ns typical, 0.325 ns fast; insertion 4.545 ns slow at most); the targets script.
  On engine-route-18 flat shift hold misses by 0.127 ns and skew by under 0.5 ps (flat-12).

| Target (requirements) | Limit | Measured | Run, commit |
|---|---|---|---|
| Carried throughput, mode W | 12,000 Mb/s | 12,367 Mb/s, every PDU delivered | bench `workload_w`, 2f30508 |
| Carried throughput, mode N | 6,000 Mb/s | 6,396 Mb/s, every PDU delivered; 7,274-byte frames of 80-byte PDUs on all four partitions at once carried whole | bench `workload_n`, 2f30508; the long frames on 0e5d7ed in CI (`runs/repairs-01.rst`) |
| Switch W to N to W mid-stream | no packet lost or corrupted | passes | bench `switch`, 2f30508 |
| Header to context decision | 6 core cycles | 5 cycles, RTL assertion on every lookup | bench, d33ef65 |
| CRC-32 update of a 64-bit word | 1 cycle | one-cycle unit, RTL assertion against a byte-serial reference | bench, d33ef65 |
| Coverage (lines, branches) | 90% | partition 99.3%, 97.3%; top 99.5%, 98.3% | signoff coverage on 2f30508 (top) and in the partition's run of engine-route-07's tree |
| Setup, slow corner with OCV, all modes | 0 ns | partition met, +0.0871 ns (reasm-route-11), +0.093 ns (reasm-route-10); top met, +0.0882 ns (engine-route-21), +0.1600 ns (engine-route-20), +0.1954 ns (engine-route-19); flat over both levels +0.088 ns (flat-15), +0.160 ns (flat-14) | whole `signoff run`s of reasm-route-11 (clean build, 0ec7d6e; again on its undated GDS), engine-route-21 (a0cc8b7), engine-route-20 (0ec7d6e), reasm-route-10 (ba8515c) and engine-route-19 (ECO at c7d3108); flat-15, flat-14 |
| Hold, all corners and modes | 0 ns | partition met, +0.0729 ns (reasm-route-11), +0.057 ns (reasm-route-10); top met, +0.0689 ns (engine-route-21), +0.0659 ns (engine-route-20), +0.0848 ns (engine-route-19); flat over both levels +0.009 ns in shift and +0.073 ns in func_w and func_n at the fast corner (flat-15; +0.016 and +0.073 ns in flat-14) | reasm-route-11, engine-route-21, engine-route-20, reasm-route-10, engine-route-19, flat-15, flat-14 |
| Static IR drop per rail | 1.5% a level | partition 0.036% (reasm-route-11), 0.037% (reasm-route-10); top 0.126% (VDD), 0.148% (VSS) (engine-route-21 and engine-route-20), 0.127% and 0.146% (engine-route-19) | `signoff run` of reasm-route-11, engine-route-21, engine-route-20, reasm-route-10 and engine-route-19 |
| Idle standard-cell power | at most 15% of workload | 7.9% on the final netlists with parasitics (22.31 of 281.94 mW; 22.31 of 281.95 mW on engine-route-20; 22.35 of 282.15 mW on engine-route-19) | idle-power-08 on engine-route-21, idle-power-07 on engine-route-20, idle-power-06 on engine-route-19 |
| Core skew | 0.6 ns | 0.519 ns slow in func_w, func_n and shift, 0.345 ns typical, 0.273 ns fast, flat over both levels (engine-route-21); 0.571 ns slow on engine-route-20; 0.592 ns slow on engine-route-19; 0.600 ns slow on engine-route-18, over the limit by under 0.5 ps | flat-15 on engine-route-21, flat-14 on engine-route-20, flat-13 on engine-route-19, flat-12 on engine-route-18 |
| Insertion delay from the core clock port | 5.1 ns | 4.545 ns slow, 2.947 ns typical, 2.040 ns fast (func_w); 4.551 ns slow in func_n, 4.216 ns slow in shift (2.744 typical, 1.909 fast) on engine-route-21; at most 4.557 ns on engine-route-20 | flat-15 on engine-route-21, flat-14 on engine-route-20 |
| Utilization at floorplan | 52% at each level | partition 52.3%, top's own area 52.3% (68.4% and 72.5% final) | targets check on engine-route-21 (flat-15) |
| Channels between partitions | under 30 um | 24.96 um | targets check on engine-route-21 (flat-15) |

Sizes: the partition synthesizes to about 35,000 logic cells and the top's own logic to 39,758
(BEAM_QUEUE_DEPTH = 4, the allowed depth nearest the planned size), against 16,000 planned for
each, so the die is 4.95 x 2.47 mm rather than the planned 4.2 x 2.1 mm. Nothing was padded or
cut; the runs record where the cells go.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make -j3 ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, the partition's flow through
global placement with the floorplan and scan check (`flow/ci_place.sh`), and `signoff run
--early` on each level. Other targets:

| Target | What it does |
|---|---|
| `make model` | The two Murphi models of the fragment protocol and the context pipeline (about 3 minutes) |
| `make -f flow/flow.mk engine-place` | Synthesis, outline, floorplan, scan, power grid and placement of both levels |
| `make reasm-final`, `make engine-final` | Clock tree, routing, ECO, fill, GDS and timing views of the partition, then of the top |
| `make -j4 signoff` | Both levels from a clean checkout to GDS, `signoff run` at both levels (the partition's beside the top's stages; the top's whatever the partition's verdict), then the own checks, the four-state check, the scan shift simulation on the final databases and the hand-off, side by side; every step runs, and the target fails at the end if any failed |
| `make handoff` | GDS, abstract, netlist and SPEF of both levels in `build/handoff/`, with a Liberty view for each corner that holds the arcs of every mode (written from `constraints/LEVEL/views.sdc`) and each mode's constraints written flat on the final layout; each SDC is loaded beside the netlist and the views alone, and a warning fails the target |
| `make -f scripts/signoff_checks.mk TREE=build own-checks` | Own checks: targets, flat timing, flat clock tree (insertion, skew, clock slew), idle power |
| `make xcheck`, `make scan-sim` | Own checks: four-state reset check, scan shift simulation through every chain |

Required tools: the `signoff` command (the project's sign-off, installed on the machine),
OpenROAD and OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Debian's `rumur` for the models.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top testbench, reference model and the open items (`tb/pending`) |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode, and the port tables |
| `flow/` | ORFS synthesis settings and our own Tcl stages |
| `scripts/`, `tests/` | Own checks and their benches |
| `signoff/` | Sign-off configurations and the specification's limits |
| `doc/` | Specification, interface, design review, models, testbench |
| `runs/` | Table of runs and a record of each run that decided something |
