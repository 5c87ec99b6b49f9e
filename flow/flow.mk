# Physical flow of both levels, partition first: make -f flow/flow.mk reasm-place, engine-place
# BUILD_ROOT holds one build tree of both levels with its own outline.

BUILD_ROOT ?= build
STAGES = $(MAKE) -f flow/stages.mk

REASM_STAGES = reasm-floorplan reasm-scan reasm-grid reasm-global_place reasm-place reasm-report reasm-abstract reasm-picture
ENGINE_STAGES = engine-floorplan engine-scan engine-grid engine-global_place engine-place engine-report engine-picture

.PHONY: reasm-synth engine-synth flow-outline $(REASM_STAGES) $(ENGINE_STAGES)

reasm-synth:
	$(STAGES) LEVEL=gse_reasm BUILD=$(BUILD_ROOT)/gse_reasm synth

engine-synth:
	$(STAGES) LEVEL=gse_engine BUILD=$(BUILD_ROOT)/gse_engine synth

# The outline takes both levels' netlists.
flow-outline: reasm-synth engine-synth
	$(STAGES) LEVEL=gse_reasm BUILD=$(BUILD_ROOT)/gse_reasm outline

$(REASM_STAGES): flow-outline
	$(STAGES) LEVEL=gse_reasm BUILD=$(BUILD_ROOT)/gse_reasm $(patsubst reasm-%,%,$@)

# Under make -j, the partition's stages run one after another, since each make of a level
# reads and writes the same stamps and databases.
reasm-abstract reasm-report reasm-picture: reasm-place

# The top places the partition's abstract.
$(ENGINE_STAGES): flow-outline reasm-abstract
	$(STAGES) LEVEL=gse_engine BUILD=$(BUILD_ROOT)/gse_engine $(patsubst engine-%,%,$@)
