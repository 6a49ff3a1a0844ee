# ============================================================================
# Makefile : Cobia-XBAR build, flow, checks and sign-off
# ============================================================================

.DEFAULT_GOAL := all

include flow/flow.mk
include ci.mk
include model/model.mk
include checks.mk

LEVELS_TOP_LAST := xbar_ingress xbar_switch cobia_xbar

.PHONY: all test bench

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
