# ============================================================================
# Makefile : Cobia-XBAR build, flow, checks and sign-off
# ============================================================================

.DEFAULT_GOAL := all

include flow/flow.mk
include ci.mk
include model/model.mk
include checks.mk
include design_checks.mk
include flat.mk
include ir_split.mk

LEVELS_TOP_LAST := xbar_ingress xbar_switch cobia_xbar

.PHONY: all test bench signoff

# ----------------------------------------------------------------------------
# Everything the repository builds
# ----------------------------------------------------------------------------

all: flow

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# The test command named in the README
test: ci

bench:
	signoff run -j 4 signoff/cobia_xbar.toml --only lock,design,bench

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level is rebuilt to GDS first. The partitions are judged before the
# top, whose levels check reads their verdicts, and the own scripts follow.
# Every step runs even when an earlier one fails, and the target fails if any
# did.
SIGNOFF_JOBS ?= 8

signoff: flow
	@rm -f $(BUILD_DIR)/signoff_failed
	@for level in $(LEVELS_TOP_LAST); do \
	  signoff run -j $(SIGNOFF_JOBS) --record signoff/$$level.toml || touch $(BUILD_DIR)/signoff_failed; \
	done
	@$(MAKE) --no-print-directory -k scan-shift floorplan-check four-state design-checks flat-timing ir-split \
	  SCAN_STAGE=6_final || touch $(BUILD_DIR)/signoff_failed
	@test ! -e $(BUILD_DIR)/signoff_failed
