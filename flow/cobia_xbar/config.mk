# ==============================================================================
# config.mk : cobia_xbar top synthesis settings
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export PLATFORM             = asap7
export DESIGN_NAME          = cobia_xbar
export DESIGN_NICKNAME      = cobia_xbar
export VERILOG_FILES        = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/cobia_xbar.sdc

# The partitions are hardened separately and enter the top as abstracts.
# The register file view is read only so that the partition RTL elaborates
# before it is dropped.
export SYNTH_BLACKBOXES     = xbar_ingress xbar_switch
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/synth_keep_top.tcl

include $(PROJECT_DIR)/flow/synth.mk
