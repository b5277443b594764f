# ==============================================================================
# backend.mk : clock tree to GDS, hand-off views and sign-off
# ==============================================================================

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BACKEND_TCL  := flow/backend_settings.tcl
VIEW_DIR     := $(BUILD)/views
SIGNOFF_CORES := 14

.PHONY: cts route finish gds views check-views picture signoff

# ==============================================================================
# Stages
# ==============================================================================

$(eval $(call stage,4_1_cts,3_3_detail_place,cts,$(SDC) $(BACKEND_TCL) flow/scan_reorder.tcl,$(CTS_THREADS)))
$(eval $(call stage,5_1_global_route,4_1_cts,global_route,$(SDC) $(BACKEND_TCL),$(ROUTE_THREADS)))
$(eval $(call stage,5_2_detail_route,5_1_global_route,detail_route,$(BACKEND_TCL),$(ROUTE_THREADS)))
$(eval $(call stage,5_3_eco,5_2_detail_route,eco,$(SDC) $(BACKEND_TCL),$(ECO_THREADS)))
$(eval $(call stage,5_4_eco_vt,5_3_eco,eco_vt,$(SDC) $(BACKEND_TCL) $(BUILD)/5_3_eco.spef,$(FINISH_THREADS)))
$(eval $(call stage,5_5_supply_straps,5_4_eco_vt,supply_straps,,$(FINISH_THREADS)))
$(eval $(call stage,6_final,5_5_supply_straps,finish,$(SDC) $(BACKEND_TCL),$(FINISH_THREADS)))

$(BUILD)/5_3_eco.spef: $(BUILD)/5_3_eco.odb ;

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef $(BUILD)/6_final_targets.rpt: $(BUILD)/6_final.odb ;

cts: $(BUILD)/4_1_cts.odb

route: $(BUILD)/5_4_eco_vt.odb

finish: $(BUILD)/6_final.odb

# ==============================================================================
# GDS
# ==============================================================================
# The technology file lists its LEFs relative to the DEF's folder, so it is
# generated there. The fakeram macros have no layout in the kit and stay
# empty cells, which sign-off reads as black boxes.

KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_GDS     := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(BUILD)

$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz \
	  -rd design_name=westerly_chest -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(BUILD)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/6_final_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/6_final_gds.log; exit 1; }

gds: $(BUILD)/6_final.gds

# ==============================================================================
# Hand-off views
# ==============================================================================
# Every Liberty view and each mode's SDC comes from a session of its own,
# because write_timing_model gives every view the slow clock-to-output when
# several corners are loaded, and the SDC can be read only once a session.
# ASAP7 has one RC rule set, so the one extraction is handed over under each
# corner's name.

VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
VIEW_FILES   := $(VIEW_DIR)/westerly_chest.gds $(VIEW_DIR)/westerly_chest.lef $(VIEW_DIR)/westerly_chest.v \
                $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/westerly_chest_$(corner).lib $(VIEW_DIR)/westerly_chest_$(corner)_min.lib) \
                $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/westerly_chest_$(corner).spef) \
                $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/westerly_chest_$(mode).sdc)
VIEW_SESSION := VIEW_DIR=$(VIEW_DIR) INPUT_DB=$(BUILD)/6_final.odb RUN_DIR=$(BUILD) $(OPENROAD) $(FINISH_THREADS) flow/views.tcl

$(VIEW_DIR)/views.inputs: $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/views.tcl $(FLOW_TCL) $(BACKEND_TCL) $(SDC) FORCE
	$(hash_inputs)

$(VIEW_DIR)/westerly_chest_%.lib: $(VIEW_DIR)/views.inputs
	VIEW=liberty VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(VIEW_SESSION) > $(VIEW_DIR)/liberty_$*.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/liberty_$*.log; exit 1; }

# The early view comes from the same session.
$(VIEW_DIR)/westerly_chest_%_min.lib: $(VIEW_DIR)/westerly_chest_%.lib ;

$(VIEW_DIR)/westerly_chest_%.sdc: $(VIEW_DIR)/views.inputs
	VIEW=constraints SIGNOFF_MODE=$* $(VIEW_SESSION) > $(VIEW_DIR)/constraints_$*.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/constraints_$*.log; exit 1; }

$(VIEW_DIR)/westerly_chest.lef: $(VIEW_DIR)/views.inputs
	VIEW=abstract $(VIEW_SESSION) > $(VIEW_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/abstract.log; exit 1; }

$(VIEW_DIR)/westerly_chest_%.spef: $(BUILD)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/westerly_chest.gds: $(BUILD)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/westerly_chest.v: $(BUILD)/6_final.v
	mkdir -p $(@D)
	cp $< $@

views: $(VIEW_FILES)

# ------------------------------------------------------------------------------
# Liberty check
# ------------------------------------------------------------------------------
# Each Liberty view is timed in a top that holds only the block, with the
# specification's port budgets, and its port slacks are compared with the
# routed block's own at the same corner.

PORT_LIMITS := signoff/westerly_chest.limits.toml signoff/westerly_chest.toml

$(VIEW_DIR)/check.inputs: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BUILD)/6_final.v scripts/check_liberty.py \
                          $(PORT_LIMITS) $(FLOW_TCL) $(BACKEND_TCL) $(SDC) FORCE
	$(hash_inputs)

$(VIEW_DIR)/flat_ports_%.txt: $(VIEW_DIR)/check.inputs
	python3 scripts/check_liberty.py flat $(BUILD) $* $@ --threads $(FINISH_THREADS)

$(VIEW_DIR)/liberty_check_%.rpt: $(VIEW_DIR)/westerly_chest_%.lib $(VIEW_DIR)/westerly_chest_%_min.lib $(VIEW_DIR)/flat_ports_%.txt
	python3 scripts/check_liberty.py model $< $* $(VIEW_DIR)/flat_ports_$*.txt $(BUILD)/6_final.v $@

check-views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/flat_ports_$(corner).txt $(VIEW_DIR)/liberty_check_$(corner).rpt)

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------
# Drawn from the run's final DEF and netlist as they stand, so that a finished
# run is never rebuilt for it.

picture:
	python3 scripts/unit_picture.py $(BUILD)/6_final.def $(BUILD)/6_final.v doc/layout.png $(RUN)

# ==============================================================================
# Sign-off
# ==============================================================================
# Every check runs even when an earlier one fails, and the target fails at
# the end if any did.

signoff: $(BUILD)/6_final.gds $(BUILD)/6_final.v $(BUILD)/6_final_targets.rpt views
	status=0; \
	signoff run signoff/westerly_chest.toml --record -j $(SIGNOFF_CORES) || status=1; \
	python3 scripts/scan_shift_sim.py $(BUILD)/6_final.v $(BUILD)/scan_shift || status=1; \
	python3 scripts/check_x_after_reset.py --build $(BUILD)/xcheck || status=1; \
	python3 scripts/check_targets.py $(BUILD) || status=1; \
	exit $$status
