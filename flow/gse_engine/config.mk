export DESIGN_NAME = gse_engine
export DESIGN_NICKNAME = gse_engine
export PLATFORM = ihp-sg13g2

SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist
PARTITION = $(dir $(BUILD))gse_reasm/abstract

# The placed partition's timing views serve placement. From the tree on, the routed partition's
# views replace them (flow/backend.mk).
PARTITION_TIMING ?= $(PARTITION)

# SYNTHESIS
# The partitions are hardened once and placed four times, so synthesis keeps them as black boxes.
# Their source is still read, and with it the context SRAM's view.
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_BLACKBOXES = gse_reasm
export SDC_FILE = constraints/gse_engine/func_w.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8333
export ABC_AREA = 1
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(wildcard $(PARTITION)/gse_reasm.lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS) RM_IHPSG13_1P_256x64_c2_bm_bist,$(PLATFORM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
                              $(wildcard $(PARTITION_TIMING)/gse_reasm_slow.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
                              $(wildcard $(PARTITION_TIMING)/gse_reasm_fast.lib)
export CORNERS = slow fast

# FLOORPLAN
# The outline is derived with the partition, from both netlists, and a new abstract of the
# partition redoes the top from its floorplan on.
export OUTLINE = $(dir $(BUILD))outline.tcl
OUTLINE_SIZES =
FLOORPLAN_INPUTS = $(wildcard $(PARTITION)/gse_reasm*)
export REMOVE_ABC_BUFFERS = 1
export CORE_UTILIZATION = 52
export CORE_MARGIN = 10
export MACRO_HALO = 20
export BANK_MIDDLE_GAP = 600
export PIN_LAYER_VERTICAL = Metal4
export PIN_LAYER_HORIZONTAL = Metal3
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# POWER GRID
export GRID_TOP_LAYER = TopMetal2
export RAIL_WIDTH = 0.44
export METAL5_WIDTH = 2.0
export METAL5_PITCH = 20.16
export TOPMETAL1_WIDTH = 4.0
export TOPMETAL1_PITCH = 100.0
export TOPMETAL2_WIDTH = 6.0
export TOPMETAL2_PITCH = 50.0

# SCAN
export SCAN_CHAINS = 4

# PLACEMENT
# 0.72 kept the re-encapsulator's registers closer on the full band: -1.33 ns against -2.69 at
# 0.60 and -2.66 at 0.80 (runs engine-04 to engine-06). With the corner capacitance factors the
# repairs after placement grew the cells by 18%, and at global route the band between the second
# and fourth banks stood at 80 to 97% of its row area in 100 um bins while its west end above the
# first bank stayed empty; the detailed router still held 944 violations after nine passes
# (engine-route-03). The placer spreads the cells to 0.64.
export PLACE_DENSITY = 0.64
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.05

# SETUP REPAIR
# The resizer's rebuffering put chains of up to 36 sg13g2_buf_2 in series on local nets of the
# re-encapsulator, 4.3 ns on u_reencap.join_valid_q, and global route stopped at -1.171 ns
# (engine-route-05). The chains come from the placement and tree repairs, never from the
# partition's. The top's setup repairs size, swap, clone and split loads, but do not buffer;
# long wires and fanout are still buffered by the electrical repair.
export SETUP_REPAIR_ARGS = -skip_buffering
# The ECO's second round may buffer. Its setup repair works on the routed extraction, where few
# endpoints are left, and the worst path of engine-route-11 (u_reencap.cut_state_q[1] to _77679_/D,
# -0.247 ns at sign-off) ran through two long nets that only a buffer shortens: _51126_
# (sg13g2_nand2_2, 0.234 pF, 1.14 ns slew, 0.89 ns) and _77338_ (sg13g2_a21oi_2, 0.191 pF,
# 1.24 ns slew, 0.96 ns). Neither cell has a larger size in the library, and both slews lie under
# the round's 1.5 ns electrical limit. On engine-route-13 that repair strung 20 rebuffer cells in
# series on one net and the top read -0.284 ns; eco2.tcl now removes such chains and repairs
# again without buffering, as the placement does.
# On the repaired RTL's top, every setup pass of the round that may remove a buffer stopped at its
# first move under the incremental global route with GRT-0703 (no routed segment reaches a pin),
# the failure of a removed buffer's two routes merged into one: the first pass with every move,
# and with buffer removal skipped there, the chain pass after it. The round therefore repairs in
# one pass, without buffer removal or buffering. Its electrical repair and the third round's slow
# drivers still buffer, and the first pass with buffering had left the worst path, an SRAM read,
# where it found it (-0.267 ns).
export ECO2_SETUP_REPAIR_ARGS = -skip_buffering -skip_buffer_removal
# At placement, a first setup pass may buffer and its rebuffer chains are removed before the
# pass above (flow/gse_engine/place.tcl): without buffering, placement of bca7a3a stopped at
# -1.479 ns on long wires of the re-encapsulator.
PLACE_SCRIPT = flow/gse_engine/place.tcl
PLACE_INPUTS = flow/gse_engine/rebuffer_chains.tcl

# ECO
# Rerouting after the ECO moved the capture clock of the packet-buffer banks: hold repaired to
# +0.031 ns read -0.061 ns at the fast corner on four SRAM data inputs once routed (engine-route-07),
# so the top's ECO repairs hold with a margin above that move.
export ECO_HOLD_MARGIN = 0.12

# CLOCK TREE

# The partitions' clock pins are driven by a trunk of their own and the top's registers are padded
# to the partitions' registers in steps of one sg13g2_buf_16, as the tree builder's own delay
# buffers (0.106 ns at the slow corner). With a buffer every 250 um the trunk took 1.5 ns, and
# padding with sg13g2_buf_4 overshot by up to 2 ns where the last pad buffer drove a whole branch.
# A buffer every 500 um gave the far partitions six buffers and 1.16 ns from the test mux to their
# pins (engine-route-08, flat clock tree check); every 700 um gives them four, 673 um apart, since
# a stage's own delay outweighs its wire's on Metal4 and above.
export CLOCK_TRUNK_STEP = 700
# A register or SRAM clock pin farther than this (um) from its clock buffer gets a buffer of its own.
export FAR_CLOCK_PIN = 250
export CLOCK_PAD_DELAY = 0.106
# The tree's legalization keeps in place the cells of paths with less than 1.0 ns of setup slack
# after placement: the event counters' incrementer (+0.929 ns) moved by up to 170 um under the
# padding on engine-route-27.
export TREE_HOLD_SLACK = 1.0
# The ECO's routed clock balance (eco_clock.tcl) keeps every top register within this (ns) of each
# end of the partitions' registers' span, against the core skew limit of 0.6 ns, so that the nets
# that the balance adds, timed on estimates, and the later repairs have 0.1 ns between them.
export CLOCK_BALANCE_SKEW = 0.5

# The ECO's second round holds the top's nets to 1.5 ns of slew, not 1.0: at 1.0 it found 1,033
# slew violations on the top's long nets and inserted 927 buffers (engine-route-11's first try),
# whose nets it times on estimates, and the top has no third round to time them routed.
export ECO2_MAX_SLEW = 1.5

# A third round, whose setup repair first buffers the slow drivers of the failing paths
# (flow/scripts/slow_drivers.tcl): after the second round of engine-route-15 the one failing path
# (-0.049 ns) ran through _51126_ and _77384_ above, and a buffer beside each of them read
# +0.200 ns on that round's database with the new nets estimated. A third round that repaired
# with buffering alone removed the 28 rebuffer cells that it had strung in chains and stopped at
# -0.148 ns on its own figures (engine-route-15's first third round, stopped).
export ECO_THIRD_ROUND = 1
export SLOW_DRIVER_ROUNDS = 3
# A last round of hold alone (flow/scripts/eco_hold.tcl): the third round of engine-route-17 left
# hold at 0.03 ns or more on its own figures, and its routing moved one packet-buffer SRAM data
# input to -0.0105 ns at sign-off's fast corner.
export ECO_HOLD_ROUND = 1
# In that round, a register that captures a failing setup path takes up to three buffers ahead of
# its clock pin (flow/scripts/useful_skew.tcl). On the repaired RTL's top the third round left 50
# endpoints in the re-encapsulator and the packet buffer's read data between -0.383 and +0.05 ns
# on the routed extraction (u_reencap.cut_state_q[0] to _83466_ the worst), long paths whose
# cells were already sized up or buffered; on that database 75 buffers of sg13g2_buf_4 on 48
# clock pins, each pin kept within about a buffer of the latest register arrival, left -0.037 ns
# before the hold repair.
export USEFUL_SKEW_STEPS = 3
# Those capture clocks stay within 0.55 ns of the partitions' earliest register at the slow corner,
# the core skew target of 0.6 ns less 0.05 ns for the routing that follows: on engine-route-25
# the step took _83474_ to 4.916 ns against the partitions' earliest 4.167 ns.
export USEFUL_SKEW_SPAN = 0.55
# Registers whose clock arrives after that span take it from an earlier net of their branch
# through a sg13g2_buf_16 (flow/scripts/useful_skew.tcl, advance_late_clocks): on engine-route-29's
# routed extraction two read data registers of the packet buffer's bank 3 saw the clock at
# 5.544 ns, behind the tree's wire buffers to their far place.
# The same step then pads the clock nets of registers that come before the partitions' latest
# register less that span (delay_early_clocks): on that extraction, with the late step, the top's
# registers went from 3.738-5.544 ns to 3.939-4.755 ns on estimates, worst setup unchanged.
export LATE_CLOCK_DELAY = 0.15
# The same round can give each register that launches a path still failing its clock from an
# earlier net of its own branch (LAUNCH_SKEW_DELAY > 0, flow/scripts/useful_skew.tcl). It is off:
# on engine-route-26 it moved u_reencap.cut_state_q[1] and [0] 0.34 ns earlier and the round's
# setup read +0.06 ns on estimates, but the shift session's hold repair that follows then found 20
# endpoints (6 without the step) and put a sg13g2_dlygate4sd3_1 on each of the inputs mod_tready,
# scan_in[17] and rtr_route_data[9]; the one on mod_tready (0.84 ns) lies on the functional paths
# from that input, which that session does not time, and the routed func_w setup read -0.916 ns
# (mod_tready to u_reencap.mod_tdest[2]).
export LAUNCH_SKEW_DELAY = 0

# GLOBAL ROUTE
# The partition's adjustments left 1,179 gcells of overflow at the top, 817 of them on Metal5 and
# 300 on Metal3, with TopMetal1 at 3.7% of its room. The top keeps less room for the detailed
# router, which has more free rows here than in the partition. With Metal3 at 0.3, 149 gcells
# stayed one or two tracks over capacity after the extra iterations, all on the horizontal layers
# (108 on Metal5, 33 on Metal3) in the middle of the band, where every horizontal route of the
# top must pass below the partitions, and Metal3 was used to 54% of its room (engine-route-02).
# With Metal3 at 0.2, 8 gcells stayed one track over, and at 0.15 none, but the detailed router
# then fell only from 59,971 violations to 944 in nine passes, against 36,769 to 16 in five on
# engine-route-01 at 0.3 (engine-route-03). Metal3 keeps 0.3 of its room, and the placement
# density above takes the overflow.
export GRT_ADJUSTMENTS = Metal2 0.5 Metal3 0.3 Metal4 0.1 Metal5 0.0 TopMetal1 0.0

# The flow's gate of 0.5 ns on setup at the end of global route: engine-route-04 read -0.308 ns
# there. engine-route-03 had read -1.64 ns after repair and -4.02 ns at the end of the stage,
# where one sg13g2_o21ai_1 drove 0.29 pF at a 4.35 ns slew after the last incremental route.
export GRT_SETUP_LIMIT = 0.5

# DETAILED ROUTE
export ROUTE_END_ITER = 12

# Each ECO round's routing in two calls: engine-route-29's first round, in one call at 14 threads,
# spent over 100 minutes in one worker of the router's fifth pass (56 violations left); with the
# first five passes in a call of their own (drt-trial-01, 10 threads) that pass took minutes.
# On engine-route-31 both calls left 33 violations in two dense spots, between nets that the round
# changed, and the antenna reroute that followed stalled in its guide-tiles pass: the round does
# not yet route clean at the top.
export ECO_DRT_FIRST_ITERS = 5
