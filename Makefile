# ==============================================================================
# Makefile : build targets of the westerly_chest block
# ==============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:

RUN          ?= main
DESIGN_JSON  ?= design.json
FLOW_HOME    ?= /opt/orfs/flow

BUILD        := build/flow/$(RUN)
ORFS_WORK    := $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/westerly_chest/base
OPENROAD     := openroad -no_init -no_splash -exit -threads
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

RTL_FILES    = $(shell python3 -c "import json, glob; d = json.load(open('$(DESIGN_JSON)')); \
                 print(' '.join(d['files'] + [f for i in d.get('inc') or [] for f in sorted(glob.glob(i + '/*.svh'))]))")
FLOW_TCL     := flow/settings.tcl flow/common.tcl
SDC          := flow/westerly_chest.sdc

.PHONY: help synth floorplan place ci-place ci-flow ci bench xcheck clean

FORCE:

help:
	@echo "make synth | floorplan | place | ci-place | clean   [RUN=name] [DESIGN_JSON=file]"

# ==============================================================================
# Thread counts
# ==============================================================================
# Placement, the tree and the router give other results at another count, so
# every stage runs at a fixed one and a run repeats exactly. The CI build runs
# at its own count beside the function checks.

ifeq ($(RUN),ci)
export PLACE_FOR_WIRELENGTH := 1
SYNTH_THREADS  := 10
PLACE_THREADS  := 10
CTS_THREADS    := 10
ROUTE_THREADS  := 10
ECO_THREADS    := 10
FINISH_THREADS := 10
else
SYNTH_THREADS  := 12
PLACE_THREADS  := 12
CTS_THREADS    := 10
ROUTE_THREADS  := 12
ECO_THREADS    := 14
FINISH_THREADS := 12
endif

# ==============================================================================
# Content stamps
# ==============================================================================
# A stage's .inputs file is rewritten only when the hash of an input changes,
# and the stage depends on it, so a touched but unchanged file redoes nothing.

define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ==============================================================================
# Synthesis
# ==============================================================================

# The lane is mapped by ABC as a module of its own (keep_hierarchy in its RTL),
# so that its adders do not set the depth to which the rest of the block is
# relaxed (run r19). The netlist is flattened again before the database is
# made, which gives every cell the name that a flat synthesis gives it.
ORFS_MAKE    = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
               WORK_HOME=$(ORFS_WORK) NUM_CORES=$(SYNTH_THREADS) DONT_USE_CELLS="$(DONT_USE)"

$(BUILD)/1_synth.inputs: $(DESIGN_JSON) $(RTL_FILES) flow/config.mk flow/flatten.tcl FORCE
	$(hash_inputs)

$(BUILD)/1_synth.odb: $(BUILD)/1_synth.inputs
	rm -rf $(ORFS_WORK)
	$(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v
	mv $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_2_yosys_modules.v
	NETLIST_IN=$(ORFS_RESULTS)/1_2_yosys_modules.v NETLIST_OUT=$(ORFS_RESULTS)/1_2_yosys.v \
	  yosys -q -c flow/flatten.tcl > $(BUILD)/1_synth_flatten.log 2>&1 \
	  || { tail -20 $(BUILD)/1_synth_flatten.log; exit 1; }
	$(ORFS_MAKE) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

synth: $(BUILD)/1_synth.odb

# ==============================================================================
# Own stages
# ==============================================================================
# stage NAME, previous database, script, extra inputs, threads

define stage
$(BUILD)/$(1).inputs: $(BUILD)/$(2).odb flow/$(3).tcl $(FLOW_TCL) $(4) FORCE
	$$(hash_inputs)

$(BUILD)/$(1).odb: $(BUILD)/$(1).inputs
	INPUT_DB=$(BUILD)/$(2).odb OUTPUT_DB=$$@ RUN_DIR=$(BUILD) \
	  $(OPENROAD) $(5) flow/$(3).tcl > $(BUILD)/$(1).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1).log; exit 1; }
endef

$(eval $(call stage,2_1_floorplan,1_synth,floorplan,,$(PLACE_THREADS)))
$(eval $(call stage,2_2_macros,2_1_floorplan,macros,,$(PLACE_THREADS)))
$(eval $(call stage,2_3_pins,2_2_macros,pins,,$(PLACE_THREADS)))
$(eval $(call stage,2_4_power,2_3_pins,power,,$(PLACE_THREADS)))
$(eval $(call stage,2_5_scan_replace,2_4_power,scan_replace,,$(PLACE_THREADS)))
$(eval $(call stage,3_1_global_place,2_5_scan_replace,global_place,$(SDC),$(PLACE_THREADS)))
$(eval $(call stage,3_2_scan_stitch,3_1_global_place,scan_stitch,,$(PLACE_THREADS)))
$(eval $(call stage,3_3_detail_place,3_2_scan_stitch,detail_place,$(SDC),$(PLACE_THREADS)))

floorplan: $(BUILD)/2_5_scan_replace.odb

place: $(BUILD)/3_3_detail_place.odb

# ==============================================================================
# CI
# ==============================================================================

CHECKED_DB := $(BUILD)/3_2_scan_stitch.odb

$(BUILD)/ci_checks.done: $(CHECKED_DB) flow/ci_checks.tcl $(FLOW_TCL) $(SDC)
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode INPUT_DB=$(CHECKED_DB) RUN_DIR=$(BUILD) \
	    $(OPENROAD) $(PLACE_THREADS) flow/ci_checks.tcl > $(BUILD)/ci_checks_$$mode.log 2>&1 \
	    || { tail -30 $(BUILD)/ci_checks_$$mode.log; exit 1; }; \
	done
	touch $@

ci-place: $(BUILD)/ci_checks.done $(BUILD)/3_3_detail_place.odb
	signoff run signoff/westerly_chest.toml --early $(CHECKED_DB)
	python3 scripts/check_floorplan.py $(BUILD)/3_3_detail_place.odb

# Function checks on the sources: lock, design, bench, coverage and mutants
BENCH_THREADS := 4

bench:
	signoff run signoff/westerly_chest.toml --only lock,design,bench,coverage,mutants -j $(BENCH_THREADS) \
	  --out build/signoff/ci_function

ci-flow:
	$(MAKE) ci-place RUN=ci

# Four-state simulation in Icarus: no control output unknown after reset
xcheck:
	python3 scripts/check_x_after_reset.py --build build/bench/xcheck

# The test command of the README. The function checks run beside synthesis
# and placement, on their own cores, and either failing fails the target.
ci:
	$(MAKE) -j 2 --no-print-directory bench ci-flow
	$(MAKE) --no-print-directory xcheck

# ==============================================================================
# Housekeeping
# ==============================================================================

clean:
	rm -rf build/flow/$(RUN)

include flow/backend.mk
