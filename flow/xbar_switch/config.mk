# ==============================================================================
# config.mk : xbar_switch synthesis settings
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export PLATFORM             = asap7
export DESIGN_NAME          = xbar_switch
export DESIGN_NICKNAME      = xbar_switch
export VERILOG_FILES        = $(sort $(wildcard $(PROJECT_DIR)/rtl/xbar_*.v $(PROJECT_DIR)/rtl/switch_*.v))
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/xbar_switch.sdc

export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/synth_keep_switch.tcl

include $(PROJECT_DIR)/flow/synth.mk
