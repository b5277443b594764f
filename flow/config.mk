# ==============================================================================
# config.mk : ORFS synthesis settings for westerly_chest
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON  ?= $(PROJECT_ROOT)/design.json

read_json = $(shell python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print(' '.join('$(PROJECT_ROOT)/' + f for f in (d.get('$(1)') or [])))")

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export DESIGN_NAME         = westerly_chest
export DESIGN_NICKNAME     = westerly_chest
export PLATFORM            = asap7

export VERILOG_FILES       := $(call read_json,files)
export VERILOG_INCLUDE_DIRS := $(call read_json,inc)
export SDC_FILE            = $(PROJECT_ROOT)/flow/westerly_chest.sdc
export SYNTH_HDL_FRONTEND  = slang

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                             $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                             $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# LVT gives the flops and clock buffers; ABC may pick SLVT on critical arcs.
export ASAP7_USE_VT        = LVT SLVT
export CORNER              = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map (FAx1, HAxp5) is slow at 1 GHz, so ABC maps the
# arithmetic from gates instead.
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc
export SYNTH_MEMORY_MAX_BITS = 8192

# DONT_USE_CELLS is given on make's command line because the platform
# overwrites it here. It adds DFFHQx4, which has no scan twin.
