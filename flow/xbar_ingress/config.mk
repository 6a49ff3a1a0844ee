# ==============================================================================
# config.mk : xbar_ingress synthesis settings
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export PLATFORM             = asap7
export DESIGN_NAME          = xbar_ingress
export DESIGN_NICKNAME      = xbar_ingress
export VERILOG_FILES        = $(sort $(wildcard $(PROJECT_DIR)/rtl/xbar_*.v $(PROJECT_DIR)/rtl/ingress_*.v))
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/xbar_ingress.sdc

# ------------------------------------------------------------------------------
# Register file macro
# ------------------------------------------------------------------------------

export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY      = fakeregfile.*

include $(PROJECT_DIR)/flow/synth.mk
