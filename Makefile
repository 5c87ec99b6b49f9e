SHELL := /bin/bash
OUT := build

.PHONY: all ci ci-bench ci-place ci-early bench model signoff clean

all: ci

# CONTINUOUS INTEGRATION
# Function at both levels (bench, mutants and, from the RTL freeze, coverage), the partition
# placed through global placement with its floorplan and scan check, and each level's
# constraints judged early. The three branches run side by side under make -j3 within the
# machine's 15 cores.
CHECK_CORES ?= 5

.PHONY: ci-function-reasm ci-function-engine
ci: ci-bench ci-place ci-early

ci-bench: ci-function-reasm ci-function-engine

ci-function-reasm:
	signoff run signoff/gse_reasm.toml --only lock,design,bench,mutants,coverage -j $(CHECK_CORES) --out $(OUT)/signoff/ci_reasm

ci-function-engine:
	signoff run signoff/gse_engine.toml --only lock,design,bench,mutants,coverage -j $(CHECK_CORES) --out $(OUT)/signoff/ci_engine

ci-place:
	bash flow/ci_place.sh

ci-early: ci-place
	signoff run signoff/gse_reasm.toml --early $(OUT)/gse_reasm/5_global_place.odb --out $(OUT)/signoff/early_reasm
	signoff run signoff/gse_engine.toml --early $(OUT)/gse_engine/synth.v --out $(OUT)/signoff/early_engine

bench: ci-bench

-include model/model.mk
-include flow/flow.mk
-include scripts/checks.mk

# ROUTING, GDS AND VIEWS
# The partition is routed and its views written before the top's tree, which balances the top's
# registers to the partition's clock latency.
BACKEND = $(MAKE) -f flow/backend.mk

.PHONY: reasm-final engine-final handoff
reasm-final: reasm-place reasm-abstract
	$(BACKEND) LEVEL=gse_reasm BUILD=$(BUILD_ROOT)/gse_reasm final views

engine-final: engine-place reasm-final
	$(BACKEND) LEVEL=gse_engine BUILD=$(BUILD_ROOT)/gse_engine final views

# SIGN-OFF
# Every level from a clean checkout to GDS, then sign-off of the partition and the top, each
# with its own folder, and the own checks. The partition's sign-off runs beside the top's stages
# after placement, and the top's after the partition's, whose whole run it reads. Every step
# runs (make -k), and the target fails at the end if any of them failed. The top's sign-off
# runs whatever the partition's verdict: the partition's run leaves its exit status in
# $(OUT)/signoff/gse_reasm.status, which signoff-reasm then judges, and a failed partition run
# shows at the top as a failed levels check. Run it as make -j4 signoff: two stages side by side
# while the levels are built, each with NUM_CORES threads, and the sign-off runs and own checks
# side by side at the end.
SIGNOFF_CORES ?= 6
SIGNOFF ?= signoff
.PHONY: signoff-steps signoff-reasm-run signoff-reasm signoff-engine signoff-own signoff-xcheck signoff-scan
signoff:
	$(MAKE) -k signoff-steps

signoff-steps: signoff-reasm signoff-engine signoff-own signoff-xcheck signoff-scan handoff

signoff-reasm-run: reasm-final
	mkdir -p $(OUT)/signoff
	rm -f $(OUT)/signoff/gse_reasm.status
	$(SIGNOFF) run signoff/gse_reasm.toml -D tree=$(BUILD_ROOT) -j $(SIGNOFF_CORES) --out $(OUT)/signoff/gse_reasm; \
	echo $$? > $(OUT)/signoff/gse_reasm.status

signoff-reasm: signoff-reasm-run
	@status=$$(cat $(OUT)/signoff/gse_reasm.status); \
	if [ "$$status" != 0 ]; then echo "gse_reasm: signoff run ended with status '$$status'"; exit 1; fi

signoff-engine: engine-final signoff-reasm-run
	$(SIGNOFF) run signoff/gse_engine.toml -D tree=$(BUILD_ROOT) -j $(SIGNOFF_CORES) --out $(OUT)/signoff/gse_engine

signoff-own: engine-final
	$(MAKE) -f scripts/signoff_checks.mk TREE=$(BUILD_ROOT) own-checks

signoff-xcheck: engine-final
	mkdir -p $(BUILD_ROOT)/checks
	printf '%s\n' $(BUILD_ROOT)/gse_engine/final.v $(BUILD_ROOT)/gse_reasm/final.v > $(BUILD_ROOT)/checks/final_netlists.txt
	XCHECK_DIR=$(BUILD_ROOT)/checks/xcheck $(MAKE) xcheck XCHECK_NETLIST=$(BUILD_ROOT)/checks/final_netlists.txt

signoff-scan: engine-final
	$(MAKE) scan-sim REASM_SCAN_DB=$(BUILD_ROOT)/gse_reasm/final.odb ENGINE_SCAN_DB=$(BUILD_ROOT)/gse_engine/final.odb

# HAND-OFF VIEWS
# GDS, abstract, Liberty for each corner with the arcs of every mode, netlist, parasitics, and
# each mode's constraints written flat on the final layout, each seen to load beside the netlist
# and the views alone.
HANDOFF = $(OUT)/handoff
handoff: engine-final
	for level in gse_reasm gse_engine; do \
	  $(BACKEND) LEVEL=$$level BUILD=$(BUILD_ROOT)/$$level handoff_sdc || exit 1; \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(BUILD_ROOT)/$$level/final.gds $(BUILD_ROOT)/$$level/final.v $(BUILD_ROOT)/$$level/final.spef $(HANDOFF)/$$level/ && \
	  cp $(BUILD_ROOT)/$$level/views/$$level.lef $(BUILD_ROOT)/$$level/views/$${level}_*.lib $(HANDOFF)/$$level/ && \
	  cp $(foreach mode,func_w func_n shift,$(BUILD_ROOT)/$$level/views/$${level}_$(mode).sdc) $(HANDOFF)/$$level/ || exit 1; \
	done
	ls -l $(HANDOFF)/*

clean:
	rm -rf $(OUT)/*
