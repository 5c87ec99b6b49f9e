export DESIGN_NAME = gse_reasm
export DESIGN_NICKNAME = gse_reasm
export PLATFORM = ihp-sg13g2

SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# SYNTHESIS
export VERILOG_FILES ?= $(sort rtl/gse_reasm.sv $(wildcard rtl/reasm_*.sv rtl/*_pkg.sv) \
  $(foreach wrapper,clock_gate clock_mux reset_sync sync sram_256x64 sram_512x64,rtl/gse_$(wrapper).sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SDC_FILE = constraints/gse_reasm/func_w.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8333
export ABC_AREA = 1
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export CORNERS = slow fast

# OUTLINE
# The 2:1 die of the top and the partition's core are derived together from both netlists, so
# that both levels start at the target utilization. Each build tree has its own outline.
export OUTLINE = $(dir $(BUILD))outline.tcl
OUTLINE_SIZES = partition_
export CORE_UTILIZATION = 52
export CORE_MARGIN = 10
export MACRO_CHANNEL = 10
export PARTITION_CHANNEL = 25
export PORT_BUFFER_ROWS = 4

# FLOORPLAN
# Buffers from ABC are taken out before placement, and repair puts back what the layout needs.
export REMOVE_ABC_BUFFERS = 1
export MACRO_HALO = 20
export PIN_LAYER_VERTICAL = Metal4
export PIN_LAYER_HORIZONTAL = Metal3
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# POWER GRID
export GRID_TOP_LAYER = TopMetal1
export RAIL_WIDTH = 0.44
export METAL5_WIDTH = 1.2
export METAL5_PITCH = 60.48
export TOPMETAL1_WIDTH = 4.0
export TOPMETAL1_PITCH = 50.0

# SCAN
export SCAN_CHAINS = 4

# PLACEMENT
export PLACE_DENSITY = 0.60
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.05

# ECO
# Five data inputs of the second cell bank read 0.598 to 0.656 ns of slew at the slow corner,
# against a limit of 0.595 ns, once routed again after the ECO, whose repair had kept a margin of
# 20% (reasm-route-06). Their drivers are sg13g2_buf_2 cells 330 um from the pins. The partition's
# ECO repairs slew with a margin of 40%.
export ECO_SLEW_MARGIN = 40
# The second round's own repairs (165 slew buffers, 3 resized cells) moved the partition's worst
# path from +0.010 ns on its figures to -0.356 ns routed (reasm-route-08): the partition runs the
# round once more on that routed database.
export ECO_THIRD_ROUND = 1
