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

![Routed top level](runs/engine-route-07_final.png)

The picture is the routed top level of run engine-route-07, built from a clean checkout: the four
partitions' abstracts along the north edge, the top's logic in the band beneath and the
packet-buffer banks on the south edge. The routed partition of reasm-route-04 is in
`runs/gse_reasm_routed.png`.

## Status

The design is **not signed off**. Open items stand in `tb/pending` with their figures.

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
  then the shift mode's hold, and routes every net again within its global route.
- **Partition** (reasm-route-06, built by `make -j2 signoff` from a clean checkout at 414970b, and
  built again with the same figures in engine-route-07's tree): 26 sign-off checks pass, among
  them LVS, DRC, antenna, equivalence, crossings, the bench on the final netlist, power
  (43.17 mW), IR drop and clocks. Setup misses by 0.0786 ns on one endpoint at the slow corner
  (`u_egress.link_query_cell`), and 5 SRAM data inputs exceed their slew limit (0.656 ns against
  0.595 ns).
- **Top** (engine-route-07, `make -j2 engine-final` from a clean checkout at 5d5ff2e on that
  partition, through the tree, global and detailed routing, the ECO stage, GDS and views, then a
  whole `signoff run`): 22 checks pass, among them LVS, DRC, antenna, crossings, the bench on
  the final netlist, the RTL comparison, power (259.5 mW) and IR drop (VDD 0.177%, VSS 0.124%).
  Setup meets in every mode and corner (+0.060 ns). Open: hold -0.061 ns at the fast corner on
  four packet-buffer data inputs, one clock-mux output with a fanout of 9 against 8, clock slew
  at 3 registers and scan_clk port registers spread 1.28 ns against 1.2 ns in shift, and the
  partition's own open run. The equivalence check fails on one APB test-mux flop that the
  shift balance moved to the other clock edge, a flow fault that b189f02 mends.
  engine-route-08 rebuilt the top from the tree with that fix and a larger ECO hold margin, and
  two partial sign-off runs judged it: equivalence passes; setup misses by 0.041 ns on one
  endpoint at the slow corner and the same bank inputs miss hold by 0.055 ns at the fast corner;
  its figures are the top's first row of `runs/signoff.csv`. DRC, LVS, power, IR drop, the
  benches and the own checks did not run on engine-route-08.
- **Own checks** on engine-route-07: targets pass; the four-state check and the scan shift
  simulation (20 chains, 3,420 cycles) pass on the final netlists; idle power is 8.8% of the
  workload's. Flat timing fails on the partition's setup miss, the bank hold miss, and hold
  in shift inside the partitions (-0.150 ns at the fast corner). The flat clock tree fails:
  insertion 6.171 ns (slow) against 5.1 ns and core skew 1.316 ns (slow) and 0.675 ns (fast)
  against 0.6 ns.

| Target (requirements) | Limit | Measured | Run, commit |
|---|---|---|---|
| Carried throughput, mode W | 12,000 Mb/s | 12,367 Mb/s, every PDU delivered | bench `workload_w`, 2f30508 |
| Carried throughput, mode N | 6,000 Mb/s | 6,396 Mb/s, every PDU delivered | bench `workload_n`, 2f30508 |
| Switch W to N to W mid-stream | no packet lost or corrupted | passes | bench `switch`, 2f30508 |
| Header to context decision | 6 core cycles | 5 cycles, RTL assertion on every lookup | bench, d33ef65 |
| CRC-32 update of a 64-bit word | 1 cycle | one-cycle unit, RTL assertion against a byte-serial reference | bench, d33ef65 |
| Coverage (lines, branches) | 90% | partition 99.3%, 97.3%; top 99.5%, 98.3% | signoff coverage on 2f30508 (top) and in the partition's run of engine-route-07's tree |
| Setup, slow corner with OCV, all modes | 0 ns | partition -0.0786 ns, one endpoint (reasm-route-06); top met, +0.060 ns (engine-route-07), -0.041 ns on one endpoint (engine-route-08) | `signoff run` of reasm-route-06 at 414970b, of engine-route-07 at 5d5ff2e and of engine-route-08 at b189f02 |
| Hold, all corners and modes | 0 ns | partition met (+0.055 ns, reasm-route-06); top -0.061 ns at the fast corner on 4 packet-buffer data inputs (engine-route-07), -0.055 ns on 3 (engine-route-08); flat over both levels -0.150 ns in shift at the fast corner inside the partitions | reasm-route-06, engine-route-07, flat-04 on engine-route-07 |
| Static IR drop per rail | 1.5% a level | partition 0.040% (VDD), 0.03% (VSS) (reasm-route-06); top 0.177% (VDD), 0.124% (VSS) (engine-route-07) | `signoff run` of reasm-route-06 and engine-route-07 |
| Idle standard-cell power | at most 15% of workload | 8.8% on the final netlists with parasitics (24.91 of 282.98 mW) | idle-power-03 on engine-route-07 |
| Core skew | 0.6 ns | 1.316 ns slow, 0.935 ns typical, 0.675 ns fast, flat over both levels, the same in every mode | flat-04 on engine-route-07 |
| Insertion delay from the core clock port | 5.1 ns | 6.171 ns slow, 4.034 ns typical, 2.763 ns fast (func_w); 6.415 ns slow in func_n, 5.736 ns in shift | flat-04 on engine-route-07 |
| Utilization at floorplan | 52% at each level | partition 52.3%, top's own area 52.1% | reasm-06, engine-07 |
| Channels between partitions | under 30 um | 24.96 um | targets check on engine-route-07 |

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
| `make -j2 signoff` | Both levels from a clean checkout to GDS, `signoff run` at both levels (the partition's beside the top's stages), then the own checks, the four-state check and the scan shift simulation on the final databases; every step runs, and the target fails at the end if any failed |
| `make handoff` | GDS, abstract, Liberty for each corner, netlist, SPEF and constraints of both levels in `build/handoff/` |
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
