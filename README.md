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

![Routed top level](runs/engine-route-04_final.png)

The picture is the routed top level of run engine-route-04, built from a clean checkout: the four
partitions' abstracts along the north edge, the top's logic in the band beneath and the
packet-buffer banks on the south edge. The routed partition of reasm-route-04 is in
`runs/gse_reasm_routed.png`.

## Status

The design is **not signed off**. Open items stand in `tb/pending` with their figures.

- **RTL freeze.** The RTL was frozen at commit d33ef65, which every run up to engine-route-04
  used. One change came after it, with a report as its reason: 462141d splits the top's counter
  update over two core cycles, since 745 of the 780 worst endpoints at the top's global route
  were its one-cycle read, increment and write-back (engine-route-03). No layout has been built
  from it yet. From the freeze on, coverage runs in CI (99.3% of lines and 97.3% of branches in
  the partition, 99.5% and 98.2% at the top), and an RTL change needs a reason from a report, a
  review or a failing test, given in its commit.
- **Flow.** The flow reads each corner's wire capacitance as sign-off does (1.12 times the
  extraction rules' at the slow corner, 0.88 at the fast), and on the partition's routed layout
  its timing then equals sign-off's (eco-trial-01). The ECO stage repairs the functional mode,
  then the shift mode's hold, and routes every net again within its global route.
- **Partition** (reasm-route-05, built by `make -j2 signoff` from a clean checkout): 25 sign-off
  checks pass, among them LVS, DRC, antenna, equivalence, crossings, the bench on the final
  netlist, power (43.35 mW), IR drop and clocks. Setup misses by 0.389 ns on one endpoint at the
  slow corner, and 5 SRAM data inputs exceed their slew limit.
- **Top** (engine-route-04, built by `make engine-final` from a clean checkout on the partition
  of reasm-route-05, through the tree, global and detailed routing, the ECO stage, GDS and
  views). Sign-off ran in parts: design, size, placement, structure, grid, parasitics, corners,
  routing, antenna, equivalence, LVS, IR drop (VSS 0.131%, VDD 0.104%), constrained, exceptions
  and sdc pass; setup misses by 0.910 ns at the slow corner and output hold by 0.150 ns in shift,
  12 pins exceed their slew limit, port registers spread 0.78 ns against 0.5 ns, and the macros
  check finds the placed partition abstract's obstructions beside the routed one in the database. DRC, power, the gate-level bench,
  the RTL comparison, crossings and levels have not run on it. The scan clock is balanced in
  shift at the tree, and the top is placed at a density of 0.64, which routed without overflow
  (engine-route-03 and engine-route-04).
- **Own checks** on engine-route-04 with reasm-route-05 (the clean clone's build): targets pass;
  flat timing meets hold in every mode and corner, shift included, now that the tree stage
  balances the scan clock, and misses setup by 0.389 ns at the slow corner only inside the
  partitions; the flat clock tree misses insertion (8.765 ns slow) and skew (2.530 ns slow,
  1.205 ns fast) in func_w, from the spread of the top's own registers; the four-state check
  and the scan shift simulation (20 chains) pass on the final netlists. Idle power (8.6%) is still the figure of engine-route-01.

| Target (requirements) | Limit | Measured | Run, commit |
|---|---|---|---|
| Carried throughput, mode W | 12,000 Mb/s | 12,367 Mb/s, every PDU delivered | bench `workload_w`, d33ef65 |
| Carried throughput, mode N | 6,000 Mb/s | 6,396 Mb/s, every PDU delivered | bench `workload_n`, d33ef65 |
| Switch W to N to W mid-stream | no packet lost or corrupted | passes | bench `switch`, d33ef65 |
| Header to context decision | 6 core cycles | 5 cycles, RTL assertion on every lookup | bench, d33ef65 |
| CRC-32 update of a 64-bit word | 1 cycle | one-cycle unit, RTL assertion against a byte-serial reference | bench, d33ef65 |
| Coverage (lines, branches) | 90% | partition 99.3%, 97.3%; top 99.5%, 98.2% | signoff coverage in CI on 462141d (top), 67b972e (partition) |
| Setup, slow corner with OCV, all modes | 0 ns | partition -0.389 ns (reasm-route-05); top -0.910 ns (engine-route-04) | reasm-route-05 at 211f437, engine04-quick on engine-route-04 at 568901c |
| Hold, all corners and modes | 0 ns | partition met (+0.054 ns, reasm-route-05); top output hold -0.150 ns in shift and -0.046 ns in func_w (engine-route-04); flat over both levels met in every mode and corner (+0.005 ns worst) | reasm-route-05, engine04-quick, flat-03 on engine-route-04 |
| Static IR drop per rail | 1.5% a level | partition 0.040% (VDD), 0.035% (VSS) (reasm-route-05); top 0.104% (VDD), 0.131% (VSS) (engine-route-04) | reasm-route-05, engine04-ir |
| Idle standard-cell power | at most 15% of workload | 8.6% on the final netlists with parasitics (23.45 of 271.62 mW) | idle-power-02 on engine-route-01 |
| Core skew | 0.6 ns | 2.530 ns slow, 1.717 ns typical, 1.205 ns fast, flat over both levels (func_w) | flat-03 on engine-route-04 |
| Insertion delay from the core clock port | 5.1 ns | 8.765 ns slow, 5.589 ns typical, 3.749 ns fast (func_w) | flat-03 on engine-route-04 |
| Utilization at floorplan | 52% at each level | partition 52.3%, top's own area 52.1% | reasm-06, engine-07 |
| Channels between partitions | under 30 um | 24.96 um | targets check on build/final |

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
