# Stages of one level, run as: make -f flow/stages.mk LEVEL=gse_reasm place

LEVEL ?= gse_reasm
BUILD ?= build/$(LEVEL)
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

include flow/$(LEVEL)/config.mk
include $(PLATFORM_DIR)/config.mk
export LEVEL BUILD NUM_CORES

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

# SRAM VIEWS
# The SRAM views give A_DOUT a maximum capacitance of 6.4e-14 pF, a unit slip for the 0.064 pF
# that their own load tables reach, and the resizer stops on it. The stages read copies that
# state 0.064 pF.
SRAM_VIEWS = $(BUILD)/lib
export SLOW_LIB_FILES := $(foreach lib,$(SLOW_LIB_FILES),$(if $(findstring RM_IHPSG13,$(lib)),$(SRAM_VIEWS)/$(notdir $(lib)),$(lib)))
export FAST_LIB_FILES := $(foreach lib,$(FAST_LIB_FILES),$(if $(findstring RM_IHPSG13,$(lib)),$(SRAM_VIEWS)/$(notdir $(lib)),$(lib)))
VIEWS = $(filter $(SRAM_VIEWS)/%,$(SLOW_LIB_FILES) $(FAST_LIB_FILES))

$(SRAM_VIEWS)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

# Cells that no repair may use after synthesis (flow/scripts/load.tcl).
export REPAIR_DONT_USE ?= sg13g2_buf_1

# Further options of every setup repair (flow/LEVEL/config.mk).
export SETUP_REPAIR_ARGS ?=

OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
SCRIPTS = flow/scripts
LEVEL_SCRIPTS = flow/$(LEVEL)

# A stage is redone when the content of its inputs changes, not their time stamps. Each
# evaluation writes its own temporary file, since two makes on one level may read a stamp at once.
define stamp
	@mkdir -p $(BUILD)
	@new=$@.$$$$$$$$; ( printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); cat $(1) ) | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@ changed"; fi
endef

define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(OPENROAD) $(1) 2>&1 | tee $(BUILD)/logs/$(2).log
	@test -f $@
endef

.PHONY: synth outline floorplan scan grid global_place place report abstract picture FORCE

outline: $(OUTLINE)

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
grid: $(BUILD)/4_grid.odb
global_place: $(BUILD)/5_global_place.odb
place: $(BUILD)/6_placed.odb
report: $(BUILD)/reports/timing.txt
abstract: $(BUILD)/abstract/$(DESIGN_NAME).lef

# SYNTHESIS
SYNTH_SETTINGS = DESIGN_NAME VERILOG_FILES SYNTH_HIERARCHICAL SYNTH_BLACKBOXES ABC_AREA ABC_CLOCK_PERIOD_IN_PS \
                 ADDITIONAL_LIBS DONT_USE_CELLS VERILOG_TOP_PARAMS

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(VERILOG_FILES) $(SDC_FILE) $(wildcard constraints/$(LEVEL)/ports.toml),$(SYNTH_SETTINGS))

# A netlist that comes out as before keeps its date (and the stamp takes that date), so that a
# change to the RTL's comments alone redoes no later stage.
$(BUILD)/synth.v: $(BUILD)/synth.stamp $(VIEWS)
	rm -rf $(BUILD)/orfs
	env -u MAKEFLAGS -u MFLAGS $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(LEVEL)/config.mk \
	  WORK_HOME=$(BUILD)/orfs NUM_CORES=$(NUM_CORES) $(BUILD)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.v
	cp $(BUILD)/orfs/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt $(BUILD)/synth_stat.txt
	@cp $(BUILD)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.v $@.new; \
	if cmp -s $@.new $@; then rm $@.new; touch -r $@ $<; echo "$@ unchanged"; else mv $@.new $@; fi

# OUTLINE
$(OUTLINE): $(dir $(BUILD))gse_reasm/synth.v $(dir $(BUILD))gse_engine/synth.v $(SCRIPTS)/outline.tcl
	tclsh $(SCRIPTS)/outline.tcl $(filter %.v,$^) $(TECH_LEF) $(SC_LEF) $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_*x64_c2_bm_bist.lef > $@.new
	mv $@.new $@
	cat $@

# FLOORPLAN
FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_MARGIN MACRO_HALO MACRO_CHANNEL OUTLINE PIN_LAYER_VERTICAL PIN_LAYER_HORIZONTAL \
                     REMOVE_ABC_BUFFERS BANK_MIDDLE_GAP

# A level's floorplan is redone when the outline's sizes that it uses change.
$(BUILD)/outline.stamp: FORCE
	@mkdir -p $(BUILD)
	@grep '^set $(OUTLINE_SIZES)' $(OUTLINE) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi

$(BUILD)/floorplan.stamp: FORCE
	$(call stamp,$(SCRIPTS)/load.tcl $(LEVEL_SCRIPTS)/floorplan.tcl $(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(BUILD)/2_floorplan.odb: $(BUILD)/synth.v $(BUILD)/floorplan.stamp $(BUILD)/outline.stamp $(VIEWS)
	$(call run_stage,$(LEVEL_SCRIPTS)/floorplan.tcl,2_floorplan)

# SCAN REPLACEMENT
$(BUILD)/scan.stamp: FORCE
	$(call stamp,$(SCRIPTS)/scan_replace.tcl $(SCRIPTS)/netlist_query.tcl,SCAN_CHAINS)

$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb $(BUILD)/scan.stamp
	$(call run_stage,$(SCRIPTS)/scan_replace.tcl,3_scan)

# POWER GRID
GRID_SETTINGS = GRID_TOP_LAYER RAIL_WIDTH METAL5_WIDTH METAL5_PITCH TOPMETAL1_WIDTH TOPMETAL1_PITCH \
                TOPMETAL2_WIDTH TOPMETAL2_PITCH

$(BUILD)/grid.stamp: FORCE
	$(call stamp,$(LEVEL_SCRIPTS)/grid.tcl,$(GRID_SETTINGS))

$(BUILD)/4_grid.odb: $(BUILD)/3_scan.odb $(BUILD)/grid.stamp
	$(call run_stage,$(LEVEL_SCRIPTS)/grid.tcl,4_grid)

# GLOBAL PLACEMENT AND SCAN CHAINS
$(BUILD)/global_place.stamp: FORCE
	$(call stamp,$(SCRIPTS)/global_place.tcl $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/netlist_query.tcl $(SDC_FILE),PLACE_DENSITY SCAN_CHAINS)

$(BUILD)/5_global_place.odb: $(BUILD)/4_grid.odb $(BUILD)/global_place.stamp
	$(call run_stage,$(SCRIPTS)/global_place.tcl,5_global_place)

# REPAIR AND DETAILED PLACEMENT
# A level may give its own script (PLACE_SCRIPT) and the files that it sources (PLACE_INPUTS).
PLACE_SCRIPT ?= $(SCRIPTS)/place.tcl
PLACE_INPUTS ?=
$(BUILD)/place.stamp: FORCE
	$(call stamp,$(PLACE_SCRIPT) $(PLACE_INPUTS) $(SCRIPTS)/load.tcl $(SCRIPTS)/corner_rc.tcl,SETUP_SLACK_MARGIN SETUP_REPAIR_ARGS HOLD_SLACK_MARGIN REPAIR_DONT_USE)

$(BUILD)/6_placed.odb: $(BUILD)/5_global_place.odb $(BUILD)/place.stamp
	$(call run_stage,$(PLACE_SCRIPT),6_placed)

# TIMING BY MODE
MODES = func_w func_n shift
$(BUILD)/reports/timing.txt: $(BUILD)/6_placed.odb $(SCRIPTS)/report_timing.tcl $(wildcard constraints/$(LEVEL)/*)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	for mode in $(MODES); do \
	  MODE=$$mode $(OPENROAD) $(SCRIPTS)/report_timing.tcl > $(BUILD)/logs/report_$$mode.log 2>&1 || exit 1; \
	done
	head -q -n 4 $(foreach mode,$(MODES),$(BUILD)/reports/timing_$(mode).txt) | tee $@

# ABSTRACT
# The placed partition's LEF and a func_w timing view for each corner, which the top places and
# times until the partition is routed.
$(BUILD)/abstract/$(DESIGN_NAME).lef: $(BUILD)/6_placed.odb $(SCRIPTS)/abstract.tcl $(SCRIPTS)/outline_obstructions.tcl
	@mkdir -p $(BUILD)/logs
	for corner in fast typ slow; do \
	  CORNERS=$$corner $(OPENROAD) $(SCRIPTS)/abstract.tcl > $(BUILD)/logs/abstract_$$corner.log 2>&1 || exit 1; \
	done

# LAYOUT PICTURE
# The GUI's image is cut down to a small palette picture for the records.
$(BUILD)/reports/placed.png: $(BUILD)/6_placed.odb $(SCRIPTS)/picture.tcl $(SCRIPTS)/picture_view.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DB=6_placed.odb PICTURE=$(abspath $(BUILD))/reports/placed_full.png $(OPENROAD) $(SCRIPTS)/picture.tcl \
	  > $(BUILD)/logs/picture.log 2>&1
	convert $(BUILD)/reports/placed_full.png -resize 640x -colors 32 PNG8:$@

picture: $(BUILD)/reports/placed.png

# Any script in the stage environment: make -f flow/stages.mk LEVEL=gse_reasm run SCRIPT=file.tcl
run:
	$(OPENROAD) $(SCRIPT)
