# ==============================================================================
# config.mk : ORFS synthesis of one product form
# ==============================================================================
# The block's synthesis settings (flow/config.mk), with the top and any
# variant's extra Yosys arguments from the environment.

STUDY_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME         = $(STUDY_TOP)
export DESIGN_NICKNAME     = $(STUDY_TOP)
export PLATFORM            = asap7
export VERILOG_FILES       = $(STUDY_DIR)/products.sv
export SDC_FILE            = $(STUDY_DIR)/study.sdc
export SYNTH_HDL_FRONTEND  = slang

export ASAP7_USE_VT        = LVT SLVT
export CORNER              = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_ARGS          = -noabc $(STUDY_SYNTH_ARGS)
export ADDER_MAP_FILE      = $(STUDY_ADDER_MAP)
