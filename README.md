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

**The head's design is not signed off.** The partition is; the head's top is not laid out.

- **Partition** (reasm-route-13, `runs/reasm-route-13.rst`), of the head's partition RTL:
  whole `signoff run` with `--record` ends in **SIGNOFF PASS**, 28 checks, at d799f6a and at
  1ff878f (their RTL differs in comments only): setup +0.3302 ns and hold +0.0733 ns in every
  mode and corner, power 43.54 mW, IR drop 0.035% (VDD) and 0.034% (VSS), DRC, LVS, antenna,
  crossings, equivalence, the bench on the final netlist (16 of 16), coverage and mutants. The
  head's flow rebuilds it from an empty folder with the same figures, and its whole `signoff
  run` at 3db8787 on that build ends in SIGNOFF PASS again, 29 checks (engine-route-31).
- **Top at the head** (RTL with the packet queue by pointers, d18a40c): not laid out.
  engine-route-31 (`runs/engine-route-31.rst`), a new machine's build of 3db8787 from an empty
  folder, passes global route at -0.299 ns setup and +0.023 ns hold and routes clean, and stops
  in the first ECO round's routing: the router leaves 33 violations in two spots where standard
  cells fill about 90% of the area, then stalls in its guide-tiles pass, as engine-route-29 did
  at the same step. The violations lie between nets that the round changed and that the
  incremental global route routed anew, and routing their neighbourhood again puts them back
  (drt-trial-02). No layout of the head's top has ECO rounds, GDS or sign-off.
- **Last finished top layout**: engine-route-25 (`runs/engine-route-25.rst`), a build of
  cb33a8d, whose top RTL predates d18a40c. Its whole `signoff run` with `--record` at 89701ed
  ends in **SIGNOFF FAIL** on `slack` alone: func_w setup -0.2499 ns at the slow corner, from
  `u_reencap.cut_state_q[1]` into the packet queue; 29 checks pass, hold +0.042 ns. The own flat
  checks on it (flat-17) fail shift hold, -0.252 ns inside `u_reasm1`, since each partition's
  `core_clk` pin sees `scan_clk` 0.12 to 0.51 ns after its `scan_clk` pin, and core skew,
  1.017 ns against 0.6 ns.
- **Not yet measured on a layout of the head's top**: the crossings check on the APB field
  channel's stated reason, the electrical check on the SRAMs' `A_DOUT` pins against 0.064 pF,
  and the top's flat hand-off constraints and views of every mode (the partition's are written
  and load alone on reasm-route-13, `runs/handoff-01.rst`).
- **CI** (`.ci/run` on a clean clone of main, empty HOME) passed at the landing of 3db8787 in
  54 minutes: the bench 16 of 16 (partition) and 21 of 21 (top), coverage and mutants at both
  levels, the partition's flow through global placement and the early checks.

`tb/pending` lists every open item, and the table below every target with its figure.

The RTL holds four repairs, each with a bench case that fails on ad79ee3's RTL and passes at the
head (`runs/repairs-01.rst`): a route decision taken before its descriptor's beat 0 is ignored
(`backpressure`); mode N carries 7,274-byte carrier frames of 80-byte PDUs at the rated load on
all four partitions (`workload_n`); an APB reset during a core-side field transfer abandons it
(`reset_alone`); a word that finds the input FIFO full is not written, and neither is the rest
of its frame (`errors`). Every mode's SDC at both levels holds the SRAMs' `A_DOUT` pins to
0.064 pF, and `make handoff` writes views with the arcs of every mode and each mode's
constraints flat on the final layout.

The earlier RTL (ad79ee3 and older) was signed off at both levels: reasm-route-11 and
engine-route-21 end in SIGNOFF PASS with every own check passing. Every run is in
`runs/README.rst`.

## Flow

ORFS synthesizes both levels (`flow/flow.mk`); the project's own Tcl stages do the rest
(`flow/backend.mk`, `flow/scripts/`, `flow/LEVEL/`). Each stage saves a database, and a stamp of
its inputs' content decides whether it runs again, so a netlist that synthesizes unchanged redoes
no later stage. The settings and the run behind each are commented in `flow/LEVEL/config.mk`.

- **Corners.** Every estimate and extraction reads each corner's wire capacitance as sign-off
  does: 1.12 times the extraction rules' at the slow corner, 0.88 at the fast.
- **Clock tree.** At the top the clock muxes' gates take their clock without the tree's buffers
  ahead of them, and their own flops hang behind one buffer (`flow/gse_engine/clock_root.tcl`);
  the partitions' clock pins have a trunk of their own, each partition's `scan_clk` pin is driven
  from a sg13g2_buf_16 beside it, and the top's registers are padded to the partitions'. While
  the tree's cells are legalized, the cells of paths under 1.0 ns of setup slack stay in place
  (`TREE_HOLD_SLACK`). In the partition the entry gate sits on the `core_clk` pin's net.
- **ECO rounds** on the routed database, each on the extraction of the layout before it. Each
  round repairs the functional modes, then the shift mode's hold, and routes every signal wire
  again within its global route (`flow/scripts/eco_route.tcl`; at the top in two calls of the
  router, the first of five passes, `ECO_DRT_FIRST_ITERS`). A step that routes again the
  neighbourhood of each violation that a call leaves (`ECO_DRT_CLEAR_MARGIN`, 4823a67) is off:
  it put the same violations back (`runs/drt-trial-02.rst`).
  1. Setup, hold and electrical repair with margins. At the top the clock tree is balanced once
     more on the routed extraction (`flow/gse_engine/eco_clock.tcl`), SRAM constant inputs get
     tie cells beside their pins, far or slow SRAM inputs get a buffer beside the pin, and delay
     cells on paths under 0.5 ns of setup slack go before the hold repair.
  2. Slew (every net to 1.0 ns in the partition, 1.5 ns at the top, each library limit less
     10%), setup and hold again; at the top in one setup pass without buffering or buffer
     removal, since a pass that removes a buffer stops with GRT-0703 under the incremental
     global route.
  3. As round 2, and at the top a buffer beside each slow driver of a failing path
     (`flow/scripts/slow_drivers.tcl`).
  4. At the top only: register clock pins over 0.17 ns of slew move to a tree buffer within
     100 um (`flow/scripts/clock_pin_slew.tcl`); registers clocked more than 0.55 ns after the
     partitions' earliest register take an earlier net of their branch, early clock nets are
     padded, and each register that captures a failing path takes up to three buffers ahead of
     its clock pin, all within 0.55 ns of the partitions' registers, the core skew target less
     0.05 ns (`flow/scripts/useful_skew.tcl`); each partition's `scan_clk` pin is balanced against
     its `core_clk` pin in shift (`flow/gse_engine/scan_pin_balance.tcl`); hold is repaired alone,
     with 0.10 ns at the SRAM inputs (`flow/scripts/eco_hold.tcl`).
- **Finish.** Each place that the router left within one net, narrower than the kit's space or
  notch rule, is filled with the net's own metal (`flow/scripts/notch_patches.tcl`,
  `flow/scripts/notch_patches.py`); the GDS is written without dates. The partition's timing
  views are written with the clocks propagated, one corner a session.

**RTL freeze.** The RTL was frozen at d33ef65. Since then it has changed for reasons given in
each commit: two timing changes at the top with a report as their reason (462141d, the counter
update over two core cycles; 2f30508, the packet buffer's fetch decision registered a cycle
ahead), the four repairs above, each with a failing bench case, and a third timing change at the
top (d18a40c, the packet queue by pointers), whose reason is engine-route-25's worst path.

## Targets

Each target of the requirements, with the figure and the run that measured it.

| Target (requirements) | Limit | Measured | Run, commit |
|---|---|---|---|
| Carried throughput, mode W | 12,000 Mb/s | 12,367 Mb/s, every PDU delivered | bench `workload_w`, CI on 7af5951 |
| Carried throughput, mode N | 6,000 Mb/s | 6,396 Mb/s, every PDU delivered; 7,274-byte frames of 80-byte PDUs on all four partitions at once carried whole | bench `workload_n`, CI on 7af5951 |
| Switch W to N to W mid-stream | no packet lost or corrupted | passes | bench `switch`, CI on 7af5951 |
| Header to context decision | 6 core cycles | 5 cycles, RTL assertion on every lookup | bench, CI on 7af5951 |
| CRC-32 update of a 64-bit word | 1 cycle | one-cycle unit, RTL assertion against a byte-serial reference | bench, CI on 7af5951 |
| Coverage (lines, branches) | 90% | partition 99.3%, 97.3%; top 99.5%, 98.3% | reasm-route-13's sign-off run (partition); CI on 7af5951 (top) |
| Setup, slow corner with OCV, all modes | 0 ns | partition met, +0.3302 ns (reasm-route-13); top **missed**, -0.2499 ns in func_w (engine-route-25, RTL before d18a40c; flow, sign-off and flat timing agree); the head's top at global route -0.299 ns (engine-route-29 and -31), not laid out past the first ECO round's routing | reasm-route-13's and engine-route-25's sign-off runs; flat-17 |
| Hold, all corners and modes | 0 ns | partition met, +0.0733 ns (reasm-route-13); top **missed**, -0.252 ns flat in shift at the slow corner inside `u_reasm1` (engine-route-25; sign-off, timing the partitions by their views, reads +0.042 ns) | reasm-route-13's sign-off run; flat-17 |
| Static IR drop per rail | 1.5% a level | partition 0.035% (VDD), 0.034% (VSS) (reasm-route-13); top 0.135% (VDD), 0.102% (VSS) (engine-route-25) | reasm-route-13's and engine-route-25's sign-off runs |
| Idle standard-cell power | at most 15% of workload | 8.7% on the final netlists with parasitics (24.89 of 286.01 mW) on engine-route-25; 7.9% on engine-route-21 | idle-power-10 |
| Core skew | 0.6 ns | **missed**: 1.017 ns slow, 0.674 ns typical, 0.477 ns fast in func_w, flat over both levels (engine-route-25) | flat-17 |
| Insertion delay from the core clock port | 5.1 ns | 4.916 ns slow, 3.152 ns typical, 2.153 ns fast in func_w (engine-route-25); on the head's routed top before its ECO rounds the packet buffer's read data registers reach 5.544 ns slow (engine-route-29), which the last round's core skew steps address, not yet on a final layout | flat-17 |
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
