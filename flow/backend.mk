# Stages after placement, run as: make -f flow/backend.mk LEVEL=gse_reasm final

# At the top, the stages after placement take the routed partition's abstract and timing views,
# and its GDS.
ifeq ($(LEVEL),gse_engine)
export PARTITION_TIMING = $(dir $(BUILD))gse_reasm/views
export PARTITION_LEF = $(BUILD)/gse_reasm_routed.lef
endif

include flow/stages.mk
.DEFAULT_GOAL := final

.PHONY: cts global_route route eco final views final_picture handoff_sdc trial

cts: $(BUILD)/7_cts.odb
global_route: $(BUILD)/8_global_route.odb
route: $(BUILD)/9_route.odb
eco: $(BUILD)/10_eco.odb
final: $(BUILD)/final.gds
views: $(BUILD)/views/$(DESIGN_NAME).lef

# CLOCK TREE
# Leaf clusters of at most 8 sinks for the kit's fanout limit, and trunk buffers 350 um apart: at
# 100 um the trunk took fifteen buffers in series and 2.8 ns. CTS_ARGS replaces the tree
# builder's own defaults, so every setting is given here.
CTS_CLUSTER_SIZE ?= 8
CTS_CLUSTER_DIAMETER ?= 60
CTS_BUF_DISTANCE ?= 350
CTS_BUF_LIST ?= sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ARGS ?= -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -buf_list {$(CTS_BUF_LIST)} -root_buf sg13g2_buf_16 -repair_clock_nets -apply_ndr none $(CTS_LEVEL_ARGS)
export CTS_HOLD_MARGIN ?= 0.05
# Cells on paths with less setup slack than this (ns, ideal clocks) stay in place while the
# tree's cells are legalized (cts.tcl); empty holds none.
export TREE_HOLD_SLACK ?=

# Setup repair after the tree keeps a margin for the difference between the flow's estimates and
# sign-off's extraction, which read the slow corner 0.45 ns worse on the partition's worst path
# in reasm-route-03. Placement repairs to zero.
export REPAIR_SETUP_MARGIN ?= 0.2

# Hold in the shift mode is repaired on its own constraints after the functional repair.
export SHIFT_HOLD_MARGIN ?= 0.08

# Electrical repair keeps room for the extracted wires, which read above the estimates.
export CAP_MARGIN ?= 30
export SLEW_MARGIN ?= 20

$(BUILD)/cts.stamp: FORCE
	$(call stamp,$(SCRIPTS)/cts.tcl $(wildcard $(LEVEL_SCRIPTS)/flow_constraints.tcl) $(SCRIPTS)/clock_mux_flops.tcl $(SCRIPTS)/trim_delay_chains.tcl $(wildcard $(LEVEL_SCRIPTS)/pre_cts.tcl $(LEVEL_SCRIPTS)/post_cts.tcl $(LEVEL_SCRIPTS)/clock_root.tcl $(LEVEL_SCRIPTS)/shift_balance.tcl) $(SCRIPTS)/shift_hold.tcl $(SCRIPTS)/partition_views.tcl $(wildcard $(PARTITION_TIMING)/*.lib $(PARTITION_TIMING)/*.lef) $(SCRIPTS)/via_resistance.tcl $(SCRIPTS)/corner_rc.tcl $(SCRIPTS)/clock_report.tcl $(SCRIPTS)/load.tcl $(SDC_FILE) constraints/$(LEVEL)/shift.sdc,REPAIR_DONT_USE CTS_ARGS CLOCK_TRUNK_STEP FAR_CLOCK_PIN CLOCK_PAD_DELAY CTS_HOLD_MARGIN TREE_HOLD_SLACK REPAIR_SETUP_MARGIN SETUP_REPAIR_ARGS SHIFT_HOLD_MARGIN CAP_MARGIN SLEW_MARGIN)

$(BUILD)/7_cts.odb: $(BUILD)/6_placed.odb $(BUILD)/cts.stamp $(PARTITION_LEF)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	rm -f $@ $(BUILD)/7_cts_tree.odb
	$(OPENROAD) $(SCRIPTS)/cts.tcl 2>&1 | tee $(BUILD)/logs/7_cts.log
	$(if $(wildcard $(LEVEL_SCRIPTS)/shift_balance.tcl),$(OPENROAD) $(LEVEL_SCRIPTS)/shift_balance.tcl 2>&1 | tee $(BUILD)/logs/7_shift_balance.log)
	$(OPENROAD) $(SCRIPTS)/shift_hold.tcl 2>&1 | tee $(BUILD)/logs/7_shift_hold.log
	@test -f $@

# GLOBAL ROUTE
# Metal2 and Metal3 keep most of their room for the detailed router. The stage stops, keeping
# its database under another name, when routing overflows or setup misses by more than
# GRT_SETUP_LIMIT, so that detailed routing starts only from a layout that can close. Setup read
# 0.23 ns worse at global route than after extraction on the first routed partition.
export GRT_ADJUSTMENTS ?= Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export GRT_SETUP_LIMIT ?= 0.5
export ANTENNA_MARGIN ?= 30

$(BUILD)/global_route.stamp: FORCE
	$(call stamp,$(SCRIPTS)/global_route.tcl $(SCRIPTS)/load.tcl $(wildcard $(LEVEL_SCRIPTS)/pre_global_route.tcl $(LEVEL_SCRIPTS)/flow_constraints.tcl) $(SCRIPTS)/via_resistance.tcl $(SCRIPTS)/corner_rc.tcl $(SCRIPTS)/clock_report.tcl $(SDC_FILE),REPAIR_DONT_USE GRT_ADJUSTMENTS GRT_SETUP_LIMIT ANTENNA_MARGIN CAP_MARGIN SLEW_MARGIN CTS_HOLD_MARGIN REPAIR_SETUP_MARGIN SETUP_REPAIR_ARGS MIN_ROUTING_LAYER MAX_ROUTING_LAYER)

$(BUILD)/8_global_route.odb: $(BUILD)/7_cts.odb $(BUILD)/global_route.stamp
	$(call run_stage,$(SCRIPTS)/global_route.tcl,8_global_route)

# DETAILED ROUTE AND FILL
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# The router stops after ROUTE_END_ITER passes. The top's first route reached one violation by
# its tenth pass and still held it at the 39th of the router's 64.
export ROUTE_END_ITER ?= 64
# ECO_DRT_FIRST_ITERS = N: each ECO round's routing runs the router's first N passes, then goes on
# from their wires in a second call with a schedule of its own (eco_route.tcl); empty, one call.
# The rounds' stamps name it only where it is set, so that a level without it keeps its stamps.
export ECO_DRT_FIRST_ITERS ?=
# ECO_DRT_CLEAR_MARGIN = M (um), with ECO_DRT_FIRST_ITERS: a call that leaves violations is
# followed, up to three times, by one in which the wires of every signal net with a pin within M
# of a violation are taken out first (eco_route.tcl); empty, the second call above.
export ECO_DRT_CLEAR_MARGIN ?=

$(BUILD)/route.stamp: FORCE
	$(call stamp,$(SCRIPTS)/route.tcl,FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ANTENNA_MARGIN ROUTE_END_ITER)

$(BUILD)/9_route.odb: $(BUILD)/8_global_route.odb $(BUILD)/route.stamp
	$(call run_stage,$(SCRIPTS)/route.tcl,9_route)

# ECO
# Setup, hold and electrical misses left after routing are repaired on the extracted parasitics,
# and the nets are routed again within their global routes. Rerouting moves slack by up to 1 ns
# (the partition's worst path went from -0.42 ns to -0.89 ns on a path that had met before, where
# a size-1 fanout buffer's net came back longer), so setup, slew and capacitance are repaired with
# margins.
export ECO_SETUP_MARGIN ?= 0.5
export ECO_HOLD_MARGIN ?= 0.03
export ECO_CAP_MARGIN ?= 30
export ECO_SLEW_MARGIN ?= 20
# A constant input of an SRAM or partition farther than this (um) from its tie cell gets its own.
export TIE_MACRO_DISTANCE ?= 50
# An SRAM input farther than this (um) from its driver gets a buffer beside the pin.
export MACRO_INPUT_DISTANCE ?= 400
# ... or whose slew exceeds this (ns; the SRAM inputs' limit is 0.595 ns at the slow corner).
export MACRO_INPUT_SLEW ?= 0.45
# A second round repairs setup and hold on the ECO's routed database, whose extraction then times
# every net that the round leaves as it is (eco2.tcl).
export ECO2_SETUP_MARGIN ?= 0.05
export ECO2_HOLD_MARGIN ?= 0.03
# Its setup repair takes these arguments (those of the earlier stages unless a level sets them).
export ECO2_SETUP_REPAIR_ARGS ?= $(SETUP_REPAIR_ARGS)
# Its electrical repair holds every net to ECO2_MAX_SLEW (ns) and each limit to less ECO2_SLEW_MARGIN (%).
export ECO2_MAX_SLEW ?= 1.0
export ECO2_SLEW_MARGIN ?= 10
# ECO_THIRD_ROUND = 1 runs the second round's script once more on its database (12_eco3.odb).
ECO_THIRD_ROUND ?= 0
# In the rounds listed here (2, 3), each net on a failing path whose driver's slew exceeds
# SLOW_DRIVER_SLEW (ns) gets a buffer beside the driver before the setup repair (slow_drivers.tcl).
export SLOW_DRIVER_ROUNDS ?=
export SLOW_DRIVER_SLEW ?= 0.8
# ECO_HOLD_ROUND = 1 ends the ECO with a round of hold alone on the last round's routed database
# (eco_hold.tcl, 13_eco4.odb): ECO4_HOLD_MARGIN (ns) everywhere and SRAM_HOLD_MARGIN at the
# SRAMs' inputs. Where a level has scan_pin_balance.tcl, the round runs it between its two
# sessions (the top: each partition's scan_clk pin balanced against its core_clk pin on the
# extraction).
ECO_HOLD_ROUND ?= 0
export ECO4_HOLD_MARGIN ?= 0.05
# The same round delays the clock of each register that captures a failing setup path by up to
# USEFUL_SKEW_STEPS buffers (useful_skew.tcl); 0 leaves the clocks as they are.
export USEFUL_SKEW_STEPS ?= 0
# USEFUL_SKEW_SPAN (ns, slow corner): at a level with partitions, a capture clock so delayed also
# stays within this span of the partitions' earliest register (the core skew target); empty, no
# such bound.
export USEFUL_SKEW_SPAN ?=
# LATE_CLOCK_DELAY (ns) > 0, with USEFUL_SKEW_SPAN: the same round gives each register whose clock
# arrives after that span its clock from an earlier net of its own branch, through one new buffer
# whose delay at the slow corner this estimates (useful_skew.tcl); 0 leaves them as they are.
export LATE_CLOCK_DELAY ?= 0
# LAUNCH_SKEW_DELAY (ns) > 0: the same round gives each register that launches a failing setup
# path its clock from an earlier net of its own branch, through one new buffer whose delay at the
# slow corner this estimates (useful_skew.tcl); 0 leaves the launch clocks as they are.
export LAUNCH_SKEW_DELAY ?= 0
export SRAM_HOLD_MARGIN ?= 0.10
# The same round moves each register clock pin whose slew exceeds CLOCK_PIN_SLEW (ns, slow
# corner) to the nearest tree buffer that its net drives, within CLOCK_PIN_DISTANCE (um)
# (clock_pin_slew.tcl). The specification holds a register's clock pin to 150 ps at the typical
# corner; on engine-route-20 the slow corner read 0.202 ns where the typical read 157 ps.
export CLOCK_PIN_SLEW ?= 0.17
export CLOCK_PIN_DISTANCE ?= 100
# ECO = 0 takes the routed database as it is.
ECO ?= 1
ifeq ($(ECO),1)
ifeq ($(ECO_THIRD_ROUND),1)
export ECO4_INPUT = 12_eco3.odb
else
export ECO4_INPUT = 11_eco2.odb
endif
ifeq ($(ECO_HOLD_ROUND),1)
export FINISH_INPUT = 13_eco4.odb
else
export FINISH_INPUT = $(ECO4_INPUT)
endif
else
export FINISH_INPUT = 9_route.odb
endif

$(BUILD)/eco.stamp: FORCE
	$(call stamp,$(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/load.tcl $(wildcard $(LEVEL_SCRIPTS)/flow_constraints.tcl $(LEVEL_SCRIPTS)/eco_clock.tcl) $(SCRIPTS)/trim_delay_chains.tcl $(SCRIPTS)/macro_pins.tcl $(SCRIPTS)/hold_cells.tcl $(SCRIPTS)/via_resistance.tcl $(SCRIPTS)/corner_rc.tcl $(SDC_FILE) constraints/$(LEVEL)/shift.sdc,REPAIR_DONT_USE ECO_SETUP_MARGIN SETUP_REPAIR_ARGS ECO_HOLD_MARGIN ECO_CAP_MARGIN ECO_SLEW_MARGIN CLOCK_PAD_DELAY CLOCK_BALANCE_SKEW TIE_MACRO_DISTANCE MACRO_INPUT_DISTANCE MACRO_INPUT_SLEW SHIFT_HOLD_MARGIN FILL_CELLS ANTENNA_MARGIN $(if $(ECO_DRT_FIRST_ITERS),ECO_DRT_FIRST_ITERS) $(if $(ECO_DRT_CLEAR_MARGIN),ECO_DRT_CLEAR_MARGIN) GRT_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER)

# Two sessions: the functional repair, then the shift mode's hold repair and the routing.
$(BUILD)/10_eco.odb: $(BUILD)/9_route.odb $(BUILD)/eco.stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	rm -f $@ $(BUILD)/10_eco_placed.odb
	$(OPENROAD) $(SCRIPTS)/eco.tcl 2>&1 | tee $(BUILD)/logs/10_eco.log
	$(OPENROAD) $(SCRIPTS)/eco_route.tcl 2>&1 | tee $(BUILD)/logs/10_eco_route.log
	@test -f $@

$(BUILD)/eco2.stamp: FORCE
	$(call stamp,$(SCRIPTS)/eco2.tcl $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/slow_drivers.tcl constraints/$(LEVEL)/shift.sdc $(SCRIPTS)/macro_pins.tcl $(SCRIPTS)/load.tcl $(wildcard $(LEVEL_SCRIPTS)/flow_constraints.tcl $(LEVEL_SCRIPTS)/rebuffer_chains.tcl) $(SCRIPTS)/via_resistance.tcl $(SCRIPTS)/corner_rc.tcl $(SDC_FILE),REPAIR_DONT_USE ECO2_SETUP_REPAIR_ARGS ECO2_SETUP_MARGIN ECO2_HOLD_MARGIN MACRO_INPUT_DISTANCE MACRO_INPUT_SLEW ECO2_MAX_SLEW ECO2_SLEW_MARGIN ECO_CAP_MARGIN SHIFT_HOLD_MARGIN FILL_CELLS ANTENNA_MARGIN $(if $(ECO_DRT_FIRST_ITERS),ECO_DRT_FIRST_ITERS) $(if $(ECO_DRT_CLEAR_MARGIN),ECO_DRT_CLEAR_MARGIN) SLOW_DRIVER_ROUNDS SLOW_DRIVER_SLEW)

# Each later round in two sessions too: the functional repair, then the shift mode's hold repair
# and the routing.
$(BUILD)/11_eco2.odb: $(BUILD)/10_eco.odb $(BUILD)/eco2.stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	rm -f $@ $(BUILD)/11_eco2_placed.odb
	$(OPENROAD) $(SCRIPTS)/eco2.tcl 2>&1 | tee $(BUILD)/logs/11_eco2.log
	ECO_ROUND=2 $(OPENROAD) $(SCRIPTS)/eco_route.tcl 2>&1 | tee $(BUILD)/logs/11_eco2_route.log
	@test -f $@

$(BUILD)/eco3.stamp: FORCE
	$(call stamp,$(SCRIPTS)/eco2.tcl $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/slow_drivers.tcl constraints/$(LEVEL)/shift.sdc $(SCRIPTS)/macro_pins.tcl $(SCRIPTS)/load.tcl $(wildcard $(LEVEL_SCRIPTS)/flow_constraints.tcl $(LEVEL_SCRIPTS)/rebuffer_chains.tcl) $(SCRIPTS)/via_resistance.tcl $(SCRIPTS)/corner_rc.tcl $(SDC_FILE),REPAIR_DONT_USE ECO2_SETUP_REPAIR_ARGS ECO2_SETUP_MARGIN ECO2_HOLD_MARGIN MACRO_INPUT_DISTANCE MACRO_INPUT_SLEW ECO2_MAX_SLEW ECO2_SLEW_MARGIN ECO_CAP_MARGIN SHIFT_HOLD_MARGIN FILL_CELLS ANTENNA_MARGIN $(if $(ECO_DRT_FIRST_ITERS),ECO_DRT_FIRST_ITERS) $(if $(ECO_DRT_CLEAR_MARGIN),ECO_DRT_CLEAR_MARGIN) SLOW_DRIVER_ROUNDS SLOW_DRIVER_SLEW)

$(BUILD)/12_eco3.odb: $(BUILD)/11_eco2.odb $(BUILD)/eco3.stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	rm -f $@ $(BUILD)/12_eco3_placed.odb
	ECO_ROUND=3 $(OPENROAD) $(SCRIPTS)/eco2.tcl 2>&1 | tee $(BUILD)/logs/12_eco3.log
	ECO_ROUND=3 $(OPENROAD) $(SCRIPTS)/eco_route.tcl 2>&1 | tee $(BUILD)/logs/12_eco3_route.log
	@test -f $@

$(BUILD)/eco4.stamp: FORCE
	$(call stamp,$(SCRIPTS)/eco_hold.tcl $(SCRIPTS)/eco_route.tcl constraints/$(LEVEL)/shift.sdc $(SCRIPTS)/load.tcl $(wildcard $(LEVEL_SCRIPTS)/flow_constraints.tcl $(LEVEL_SCRIPTS)/scan_pin_balance.tcl) $(SCRIPTS)/via_resistance.tcl $(SCRIPTS)/corner_rc.tcl $(SCRIPTS)/clock_report.tcl $(SCRIPTS)/clock_pin_slew.tcl $(SCRIPTS)/useful_skew.tcl $(SDC_FILE),REPAIR_DONT_USE ECO4_INPUT ECO2_SETUP_MARGIN ECO4_HOLD_MARGIN SRAM_HOLD_MARGIN CLOCK_PIN_SLEW CLOCK_PIN_DISTANCE USEFUL_SKEW_STEPS USEFUL_SKEW_SPAN LATE_CLOCK_DELAY CLOCK_PAD_DELAY LAUNCH_SKEW_DELAY SHIFT_HOLD_MARGIN FILL_CELLS ANTENNA_MARGIN $(if $(ECO_DRT_FIRST_ITERS),ECO_DRT_FIRST_ITERS) $(if $(ECO_DRT_CLEAR_MARGIN),ECO_DRT_CLEAR_MARGIN))

$(BUILD)/13_eco4.odb: $(BUILD)/$(ECO4_INPUT) $(BUILD)/eco4.stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	rm -f $@ $(BUILD)/13_eco4_placed.odb
	$(OPENROAD) $(SCRIPTS)/eco_hold.tcl 2>&1 | tee $(BUILD)/logs/13_eco4.log
	$(if $(wildcard $(LEVEL_SCRIPTS)/scan_pin_balance.tcl),$(OPENROAD) $(LEVEL_SCRIPTS)/scan_pin_balance.tcl 2>&1 | tee $(BUILD)/logs/13_eco4_scan_pins.log)
	ECO_ROUND=4 $(OPENROAD) $(SCRIPTS)/eco_route.tcl 2>&1 | tee $(BUILD)/logs/13_eco4_route.log
	@test -f $@

# The routed partition's abstract, under a name of its own so that it can stand beside the placed
# one in the top's database.
# It is copied only when its content changes, since the tree stage and the GDS depend on its date:
# the partition's finish stage run again on an unchanged database (reasm-route-11) rewrote its
# abstract with the same content, and the copy's new date started the top's tree stage again.
$(BUILD)/gse_reasm_routed.lef: $(dir $(BUILD))gse_reasm/views/gse_reasm.lef
	cmp -s $< $@ || cp $< $@

# FINAL DATABASE, NETLIST AND GDS
# The stream is written again without dates (gds_undated.py), so that an unchanged layout keeps
# its bytes.
# KLayout reads the DEF with the kit's layer map, which puts pin names on the text datatype.
# Its LEF paths count from the DEF's folder, so the technology file is written beside it. At the
# top it names the routed partition's abstract alone, since KLayout refuses a macro named twice.
GDS_FILES += $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds)
ifeq ($(LEVEL),gse_engine)
GDS_FILES += $(dir $(BUILD))gse_reasm/final.gds
endif

# The LEFs that KLayout reads with a DEF: for the stream, and for the finish stage's notch patches.
export GDS_LEFS = $(TECH_LEF) $(SC_LEF) $(filter-out %/abstract/gse_reasm.lef,$(ADDITIONAL_LEFS)) $(PARTITION_LEF)

$(BUILD)/finish.stamp: FORCE
	$(call stamp,$(SCRIPTS)/finish.tcl $(SCRIPTS)/via_resistance.tcl $(SCRIPTS)/corner_rc.tcl $(SCRIPTS)/clock_report.tcl $(SCRIPTS)/notch_patches.tcl $(SCRIPTS)/notch_patches.py,GDS_FILES FINISH_INPUT GDS_LEFS)

$(BUILD)/final.odb: $(BUILD)/$(FINISH_INPUT) $(BUILD)/finish.stamp
	$(call run_stage,$(SCRIPTS)/finish.tcl,finish)

$(BUILD)/klayout.lyt: $(KLAYOUT_TECH_FILE) $(PARTITION_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(BUILD) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map

$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/klayout.lyt $(filter %/gse_reasm/final.gds,$(GDS_FILES))
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD)/final.def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file="" -rd out_file=$(BUILD)/final.new.gds -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/gds.log
	klayout -zz -rd in_file=$(BUILD)/final.new.gds -rd out_file=$(BUILD)/final.undated.gds \
	  -r flow/scripts/gds_undated.py 2>&1 | tee -a $(BUILD)/logs/gds.log
	rm $(BUILD)/final.new.gds
	mv $(BUILD)/final.undated.gds $@

# VIEWS FOR THE TOP
# One session a corner, so that each Liberty view keeps its own clock-to-output.
VIEW_CORNERS = slow typ fast

$(BUILD)/views/$(DESIGN_NAME).lef: $(BUILD)/final.odb $(SCRIPTS)/views.tcl $(SCRIPTS)/outline_obstructions.tcl $(SCRIPTS)/via_resistance.tcl $(SCRIPTS)/corner_rc.tcl $(SCRIPTS)/load.tcl constraints/$(LEVEL)/views.sdc
	@mkdir -p $(BUILD)/views $(BUILD)/logs
	for corner in $(VIEW_CORNERS); do \
	  CORNERS=$$corner $(OPENROAD) $(SCRIPTS)/views.tcl > $(BUILD)/logs/views_$$corner.log 2>&1 || exit 1; \
	done
	test -f $@

# HAND-OFF CONSTRAINTS
# Each mode's SDC, written flat on the final layout at the slow corner, where the port budgets'
# reference registers are chosen.
HANDOFF_MODES = func_w func_n shift
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(BUILD)/views/$(DESIGN_NAME)_$(mode).sdc)
handoff_sdc: $(HANDOFF_SDC)

$(BUILD)/views/$(DESIGN_NAME)_%.sdc: $(BUILD)/final.odb $(SCRIPTS)/handoff_sdc.tcl $(SCRIPTS)/via_resistance.tcl $(SCRIPTS)/corner_rc.tcl $(SCRIPTS)/load.tcl constraints/port_settings.tcl constraints/$(LEVEL)/%.sdc constraints/$(LEVEL)/ports.toml
	@mkdir -p $(BUILD)/views $(BUILD)/logs
	CORNERS=slow HANDOFF_MODE=$* $(OPENROAD) $(SCRIPTS)/handoff_sdc.tcl > $(BUILD)/logs/handoff_sdc_$*.log 2>&1
	test -f $@

# Each hand-off SDC must load beside the hand-off netlist and views with no other file: a
# warning or an error in the session fails the target.
HANDOFF_LOADED = $(foreach mode,$(HANDOFF_MODES),$(BUILD)/views/$(DESIGN_NAME)_$(mode).loaded)
handoff_sdc: $(HANDOFF_LOADED)

$(BUILD)/views/$(DESIGN_NAME)_%.loaded: $(BUILD)/views/$(DESIGN_NAME)_%.sdc $(SCRIPTS)/handoff_load.tcl $(VIEWS)
	HANDOFF_SDC=$< HANDOFF_NETLIST=$(BUILD)/final.v sta -no_init -exit $(SCRIPTS)/handoff_load.tcl > $(BUILD)/logs/handoff_load_$*.log 2>&1
	! grep -E '^(\[)?(Warning|Error|ERROR|WARNING)' $(BUILD)/logs/handoff_load_$*.log
	grep -q '^hand-off constraints:' $(BUILD)/logs/handoff_load_$*.log
	touch $@

# LAYOUT PICTURE OF THE FINAL DATABASE
$(BUILD)/reports/final.png: $(BUILD)/final.odb $(SCRIPTS)/picture.tcl $(SCRIPTS)/picture_view.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DB=final.odb PICTURE=$(abspath $(BUILD))/reports/final_full.png $(OPENROAD) $(SCRIPTS)/picture.tcl \
	  > $(BUILD)/logs/picture_final.log 2>&1
	convert $(BUILD)/reports/final_full.png -resize 640x -colors 32 PNG8:$@

final_picture: $(BUILD)/reports/final.png

# TRIALS
# A script of flow/trials on a stage's database, with this level's settings; it writes its log
# and, where it reads an extraction, that file's corner copies beside it, and no database
# (make -f flow/backend.mk LEVEL=... BUILD=... TRIAL=flow/trials/NAME.tcl trial).
trial:
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) $(TRIAL) 2>&1 | tee $(BUILD)/logs/trial_$(notdir $(basename $(TRIAL))).log
