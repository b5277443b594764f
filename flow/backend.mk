# ==============================================================================
# backend.mk : clock tree to GDS, hand-off views and sign-off
# ==============================================================================

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BACKEND_TCL  := flow/backend_settings.tcl
VIEW_DIR     := $(BUILD)/views
# Cores for signoff run; the flow stages use THREADS.
SIGNOFF_CORES ?= 14

.PHONY: cts route finish gds views signoff

# ==============================================================================
# Stages
# ==============================================================================

$(eval $(call stage,4_1_cts,3_3_detail_place,cts,$(SDC) $(BACKEND_TCL)))
$(eval $(call stage,5_1_global_route,4_1_cts,global_route,$(SDC) $(BACKEND_TCL)))
$(eval $(call stage,5_2_detail_route,5_1_global_route,detail_route,$(BACKEND_TCL)))
$(eval $(call stage,5_3_eco,5_2_detail_route,eco,$(SDC) $(BACKEND_TCL)))
$(eval $(call stage,6_final,5_3_eco,finish,$(SDC) $(BACKEND_TCL)))

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef $(BUILD)/6_final_targets.rpt: $(BUILD)/6_final.odb ;

cts: $(BUILD)/4_1_cts.odb

route: $(BUILD)/5_3_eco.odb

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
# write_timing_model gives every view the slow clock-to-output when several
# corners share a session, so each corner gets a session of its own.

$(VIEW_DIR)/westerly_chest_%.lib: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BUILD)/6_final.gds flow/views.tcl $(BACKEND_TCL) $(SDC)
	mkdir -p $(VIEW_DIR)
	VIEW_CORNER=$(shell echo $* | tr a-z A-Z) VIEW_DIR=$(VIEW_DIR) INPUT_DB=$(BUILD)/6_final.odb RUN_DIR=$(BUILD) \
	  $(OPENROAD) flow/views.tcl > $(VIEW_DIR)/views_$*.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/views_$*.log; exit 1; }

views: $(foreach corner,ss tt ff,$(VIEW_DIR)/westerly_chest_$(corner).lib)

# ==============================================================================
# Sign-off
# ==============================================================================
# Every check runs even when an earlier one fails, and the target fails at
# the end if any did.

signoff: $(BUILD)/6_final.gds $(BUILD)/6_final.v $(BUILD)/6_final_targets.rpt
	status=0; \
	signoff run signoff/westerly_chest.toml --record -j $(SIGNOFF_CORES) || status=1; \
	python3 scripts/scan_shift_sim.py $(BUILD)/6_final.v $(BUILD)/scan_shift || status=1; \
	python3 scripts/check_targets.py $(BUILD) || status=1; \
	exit $$status
