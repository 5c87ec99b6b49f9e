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

![Routed top level](runs/engine-route-25_final.png)

The picture is the routed top level of run engine-route-25: the four partitions' abstracts along
the north edge, the top's logic in the band beneath and the packet-buffer banks on the south
edge. The routed partition of reasm-route-13 is in `runs/reasm-route-13_final.png`.

## Status

**The head's design is not signed off.** The partition is (reasm-route-13, SIGNOFF PASS at the
head's partition RTL, made again from an empty folder on a new machine with the same figures).
The head's top, whose re-encapsulator takes its packet queue by pointers (d18a40c), has no
recorded layout past global route (engine-route-27 to -29, below); the last routed top, engine-route-25, is of
the RTL before that change and ends in SIGNOFF FAIL on setup slack alone, with the own flat
checks failing shift hold inside the partitions and core skew. `tb/pending` lists every open
item.

The RTL holds the four repairs of `runs/repairs-01.rst`, each with its case in the bench: a route
decision taken one cycle before its descriptor's beat 0 is no longer applied to it, mode N carries
7,274-byte carrier frames at the rated load, an APB reset during a core-side field transfer no
longer writes a cleared value into a core field, and the input FIFO cuts a frame that outruns
the parser instead of overwriting unread entries (specification, Router interface, Frame bursts,
Resets and Cut frames). With them came SRAM read ports held to 0.064 pF in every mode's
constraints, timing views with the arcs of every mode, and hand-off constraints written flat
(`runs/handoff-01.rst`). Since engine-route-25's layout the top's RTL has changed once: the
packet queue's two entries are named by read and write pointers (d18a40c), so that the cutter's
late pop, which ended engine-route-25's worst path, reaches three flops and no entry; the
partition's netlist synthesizes equal to the one laid out.

- **Partition** (reasm-route-13, `runs/reasm-route-13.rst`): 51,480 synthesized cells on an
  outline derived from the repaired netlists (partition 1263.36 x 1988.28 um, 52.2% at the
  floorplan), three ECO rounds, GDS and flat hand-off SDCs. Its whole `signoff run` with
  `--record` ends in **SIGNOFF PASS**, 28 checks, at d799f6a and again at 1ff878f, whose RTL
  differs in comments only: setup +0.3302 ns and hold +0.0733 ns in every mode and corner, power
  43.54 mW, IR drop 0.035% (VDD) and 0.034% (VSS), DRC, LVS, antenna, crossings, equivalence, the
  bench on the final netlist (16 of 16), gate-level simulation, coverage and mutants. Its timing
  views are written with the clocks propagated (cb33a8d), so that each arc carries the
  partition's own clock insertion (`core_clk` to `egr_req_length[4]` 2.89 ns at the slow corner).
- **Top** (engine-route-25, `runs/engine-route-25.rst`): the same build's top, from its tree
  stage on those views, through four ECO rounds to GDS and views. Its whole `signoff run` with
  `--record` at 89701ed ends in **SIGNOFF FAIL**: 29 checks pass (among them DRC, LVS, antenna,
  clocks, electrical, power 264.57 mW, IR drop 0.135% on VDD and 0.102% on VSS, equivalence,
  crossings, the bench 21 of 21, gate-level simulation, the RTL comparison, mutants and levels),
  and `slack` fails: func_w setup -0.2499 ns at the slow corner (4 of 25,664 endpoints, 0.340 ns
  in all), from `u_reencap.cut_state_q[1]` to `_83466_` (`u_reencap.cut_header[7]`), a path
  across the re-encapsulator whose capture clock the last round had already delayed as far as the
  latest register arrival allows. Hold in sign-off is +0.042 ns. The flow's, sign-off's and the
  flat setup figures now agree. A trial that moved the launch clocks of that path earlier
  (engine-route-26) routed at -0.916 ns, since the shift session's hold repair then delayed a
  shared input.
- **Top at the head** (engine-route-27 and -28, `runs/engine-route-27.rst`,
  `runs/engine-route-28.rst`): a new machine's build at 956743d. Placement reads -0.246 ns (an
  SRAM read of the packet buffer; no packet-queue path among the worst). Global route stops on
  its -0.5 ns limit at -2.270 ns: the tree stage's legalization of its 1,298 padding buffers
  moved the event counters' incrementer cells by up to 170 um, and their path fell from
  +0.929 ns to -2.270 ns. Holding the logic in place during that legalization (0737dff) passed
  global route at -0.227 ns, but the top registers' clock latency then reached 7.36 ns on the
  routed extraction, against the 5.1 ns insertion limit, and 25437ae reverts it. Holding only
  the 2,193 cells of paths under 1.0 ns of setup slack (dace463, engine-route-29) keeps the
  tree's latency (4.88 ns latest at global route) and passes global route at -0.299 ns setup and
  +0.023 ns hold. That layout routed clean (no violation, 14 threads); its first ECO round read
  -0.86 ns on the routed extraction and repaired setup to +0.011 ns on its estimates, but the
  round's routing stalled in one worker of the router's guide-tiles pass for over 100 minutes
  and was stopped (`runs/engine-route-29.rst`). The head's flow rebuilt from an empty folder at
  10 threads gives the same partition byte for byte and the same tree and global route figures
  (engine-route-30, `runs/engine-route-30.rst`). On that routed database the top's core
  registers spanned 3.738 to 5.544 ns at the slow corner (the packet buffer's read data
  registers latest, past the 5.1 ns insertion target); the last ECO round's core skew steps
  (e39dc4d, `runs/skew-trial-01.rst`) bring them to 3.939 to 4.755 ns on estimates with worst
  setup unchanged, not yet on a routed layout. No top of the head's RTL is routed through the
  ECO or signed off.
- **Own checks** on engine-route-25 with reasm-route-13 (flat-17, idle-power-10, xcheck-12,
  scan-sim-12):
  targets pass (utilization at the floorplan 52.2% in the partition and 52.4% in the top's own
  area; channels 24.96 um); flat timing fails func_w setup as above and shift hold, -0.252 ns at
  the slow corner inside `u_reasm1` (carrier side to core side), because on the routed layout
  each partition's `core_clk` pin sees scan_clk 0.12 to 0.51 ns after its `scan_clk` pin at the
  slow corner, while the partition's constraints take both at one time; the flat clock tree fails
  core skew, 1.017 ns slow against 0.6 ns (insertion 4.916 ns, within 5.1 ns); idle power is 8.7%
  of the workload's (24.89 of 286.01 mW); the four-state check passes; the scan shift simulation
  passes (all 20 chains intact, 4,102 shift cycles).
- **CI** on 7af5951 (`.ci/run` on a clean clone, empty HOME, 48 minutes): passes; the bench 16
  of 16 (partition) and 21 of 21 (top), coverage and mutants at both levels (top 30 of 30 and
  20 of 20, partition 27 of 30 and 15 of 20), the partition's flow through global placement and
  the early checks. The later commits change backend scripts, which CI does not run, and
  records.

Earlier layouts, of the RTL before the repairs (ad79ee3 and older), were signed off at both
levels: reasm-route-11 and engine-route-21 end in SIGNOFF PASS in whole `signoff run`s, with every
own check passing (setup +0.0882 ns and hold +0.0689 ns at the top, flat core skew 0.519 ns).
Their records and every other run are in `runs/README.rst`.

- **Flow.** The flow reads each corner's wire capacitance as sign-off does (1.12 times the
  extraction rules' at the slow corner, 0.88 at the fast), and on the partition's routed layout
  its timing then equals sign-off's (eco-trial-01). The ECO stage repairs the functional mode,
  then the shift mode's hold, and routes every net again within its global route; a second round
  repairs slew (every net to 1.0 ns at the partition, 1.5 ns at the top, each library limit less
  10%), setup and hold once more on that routed layout's own extraction, and like the first
  round repairs the shift mode's hold before it routes again (eco-trial-02), and both levels run
  that round a third time, the top's with a buffer beside each slow driver of a failing path. At
  the top the second and third rounds repair setup in one pass without buffering or buffer
  removal, since every pass that could remove a buffer stopped with GRT-0703 under the
  incremental global route (engine-route-23). At the top a last round moves any register clock
  pin over 0.17 ns of slow-corner slew to a tree buffer beside it where one lies within 100 um
  (`flow/scripts/clock_pin_slew.tcl`), delays the clock of each register that captures a failing
  setup path by up to three buffers, within the latest register arrival of its clock and within
  0.55 ns of the partitions' earliest register (`flow/scripts/useful_skew.tcl`); ahead of that,
  registers whose clock arrives more than 0.55 ns after the partitions' earliest register take
  it from an earlier net of their branch, and clock nets whose registers come more than 0.55 ns
  before the partitions' latest register take padding of their own, within the setup slack of
  the paths that they launch (the core skew target of 0.6 ns, counted flat over both levels);
  and it repairs hold alone, with 0.10 ns at the SRAM inputs
  (`flow/scripts/eco_hold.tcl`). A further step of that round, which takes the launch clock of each
  register on a failing path from an earlier net of its branch, is off at the top (engine-route-26). The finish stage measures the routed layout as the kit's space
  or notch rule does and fills each place that the router left within one net with a rectangle
  of the net's own metal (`flow/scripts/notch_patches.tcl`, `flow/scripts/notch_patches.py`),
  and the GDS is written without dates. In the first round the top's clock tree is balanced once
  more on the routed extraction (`flow/gse_engine/eco_clock.tcl`; registers that a net's later
  branches would keep early take a padding chain of their own), SRAM constant inputs get tie
  cells beside their pins, SRAM inputs that are far from their driver or slow get a buffer beside
  the pin, and delay cells on paths with less than 0.5 ns of setup slack go before the hold
  repair puts back what hold needs. At the top the clock muxes' gates take their clock without
  the tree's buffers ahead of them and their own flops hang behind one buffer
  (`flow/gse_engine/clock_root.tcl`); in the partition the entry gate sits on the `core_clk`
  pin's net. A netlist that synthesizes unchanged keeps its date, so a change to comments alone
  redoes no later stage. At the top the tree stage drives each partition's `scan_clk` pin from a
  sg13g2_buf_16 beside it, and the last round balances those pins against the `core_clk` pins
  in shift on the routed extraction (`flow/gse_engine/scan_pin_balance.tcl`). While the tree's
  cells are legalized, the cells of paths under 1.0 ns of setup slack stay in place
  (`TREE_HOLD_SLACK`).
- **RTL freeze.** The RTL was frozen at commit d33ef65. Two timing changes at the top followed,
  each with a report as its reason (462141d, the counter update over two core cycles; 2f30508,
  the packet buffer's fetch decision registered a cycle ahead), then the four repairs above, each
  with a failing bench case as its reason, then a third timing change at the top (d18a40c, the
  packet queue by pointers), whose reason is engine-route-25's worst path. An RTL change needs a reason from a report, a review
  or a failing test, given in its commit.

| Target (requirements) | Limit | Measured | Run, commit |
|---|---|---|---|
| Carried throughput, mode W | 12,000 Mb/s | 12,367 Mb/s, every PDU delivered | bench `workload_w`, CI on 7af5951 |
| Carried throughput, mode N | 6,000 Mb/s | 6,396 Mb/s, every PDU delivered; 7,274-byte frames of 80-byte PDUs on all four partitions at once carried whole | bench `workload_n`, CI on 7af5951 |
| Switch W to N to W mid-stream | no packet lost or corrupted | passes | bench `switch`, CI on 7af5951 |
| Header to context decision | 6 core cycles | 5 cycles, RTL assertion on every lookup | bench, CI on 7af5951 |
| CRC-32 update of a 64-bit word | 1 cycle | one-cycle unit, RTL assertion against a byte-serial reference | bench, CI on 7af5951 |
| Coverage (lines, branches) | 90% | partition 99.3%, 97.3%; top 99.5%, 98.3% | reasm-route-13's sign-off run (partition); CI on 7af5951 (top) |
| Setup, slow corner with OCV, all modes | 0 ns | partition met, +0.3302 ns (reasm-route-13); top **missed**, -0.2499 ns in func_w (engine-route-25, RTL before d18a40c; flow, sign-off and flat timing agree); the head's top at global route -0.299 ns (engine-route-29) | reasm-route-13's and engine-route-25's sign-off runs; flat-17 |
| Hold, all corners and modes | 0 ns | partition met, +0.0733 ns (reasm-route-13); top **missed**, -0.252 ns flat in shift at the slow corner inside `u_reasm1` (engine-route-25; sign-off, timing the partitions by their views, reads +0.042 ns) | reasm-route-13's sign-off run; flat-17 |
| Static IR drop per rail | 1.5% a level | partition 0.035% (VDD), 0.034% (VSS) (reasm-route-13); top 0.135% (VDD), 0.102% (VSS) (engine-route-25) | reasm-route-13's and engine-route-25's sign-off runs |
| Idle standard-cell power | at most 15% of workload | 8.7% on the final netlists with parasitics (24.89 of 286.01 mW) on engine-route-25; 7.9% on engine-route-21 | idle-power-10 |
| Core skew | 0.6 ns | **missed**: 1.017 ns slow, 0.674 ns typical, 0.477 ns fast in func_w, flat over both levels (engine-route-25) | flat-17 |
| Insertion delay from the core clock port | 5.1 ns | 4.916 ns slow, 3.152 ns typical, 2.153 ns fast in func_w (engine-route-25) | flat-17 |
| Utilization at floorplan | 52% at each level | partition 52.2%, top's own area 52.4% | targets check on engine-route-25 (flat-17) |
| Channels between partitions | under 30 um | 24.96 um | targets check on engine-route-25 (flat-17) |

Sizes: the partition synthesizes to 51,480 cells and the top's own logic to 55,193 at the head
(55,122 before d18a40c; synthesis report)
(BEAM_QUEUE_DEPTH = 4, the allowed depth nearest the planned size), against 16,000 planned for
each, so the die is 5.15 x 2.57 mm rather than the planned 4.2 x 2.1 mm. Nothing was padded or
cut; the runs record where the cells go.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make -j3 ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition's
flow through global placement with the floorplan and scan check (`flow/ci_place.sh`), and `signoff
run --early` on each level. Other targets:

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
