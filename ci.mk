# ============================================================================
# ci.mk : continuous integration targets
# ============================================================================

CI_LEVELS   := xbar_ingress xbar_switch cobia_xbar
CI_DIR      := build/ci
CI_MAKE     := $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory
CI_PARALLEL ?= 4
CI_JOBS     ?= 4
CI_OPENROAD := openroad -exit -no_init -no_splash -threads 4
SIGNOFF     := signoff run -j $(CI_JOBS)

PLACED_INGRESS := build/xbar_ingress/3_place.odb

CI_STEPS := $(foreach level,$(CI_LEVELS),ci-bench-$(level)) \
            ci-model \
            ci-place \
            $(foreach level,$(CI_LEVELS),ci-early-$(level)) \
            ci-floorplan \
            ci-floorplan-bad \
            ci-four-state \
            ci-scan \
            ci-ir-split-bad

.PHONY: ci $(CI_STEPS)

# ----------------------------------------------------------------------------
# Steps and verdict
# ----------------------------------------------------------------------------

# Each step leaves passed or failed in its own file and never stops make, so
# that every step runs, the independent ones side by side, and the last line
# counts them.
ci:
	@rm -rf $(CI_DIR)/steps $(CI_DIR)/logs
	@mkdir -p $(CI_DIR)/steps $(CI_DIR)/logs
	-@$(CI_MAKE) -j $(CI_PARALLEL) --output-sync=target $(CI_STEPS:%=$(CI_DIR)/steps/%)
	@passed=0; \
	for step in $(CI_STEPS); do \
	  if grep -qsx passed $(CI_DIR)/steps/$$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "Failed: $$step, log in $(CI_DIR)/logs/$$step.log"; \
	  fi; \
	done; \
	failed=$$(($(words $(CI_STEPS)) - passed)); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(CI_DIR)/steps/%:
	@start=$$(date +%s); \
	if $(CI_MAKE) $* > $(CI_DIR)/logs/$*.log 2>&1; then result=passed; else result=failed; fi; \
	echo "==== $*"; \
	cat $(CI_DIR)/logs/$*.log; \
	echo "==== $* $$result in $$(( $$(date +%s) - start )) s"; \
	echo $$result > $@

# The flow's results are judged only once it has run.
$(foreach level,$(CI_LEVELS),$(CI_DIR)/steps/ci-early-$(level)) \
$(CI_DIR)/steps/ci-floorplan $(CI_DIR)/steps/ci-floorplan-bad $(CI_DIR)/steps/ci-scan: $(CI_DIR)/steps/ci-place

# ----------------------------------------------------------------------------
# Sign-off from the sources
# ----------------------------------------------------------------------------

$(foreach level,$(CI_LEVELS),ci-bench-$(level)): ci-bench-%:
	$(SIGNOFF) signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff/$*

ci-model:
	python3 -m pytest -q tests

# ----------------------------------------------------------------------------
# Flow and early sign-off
# ----------------------------------------------------------------------------

# The ingress is placed, and the other levels are judged on their netlists.
ci-place:
	$(CI_MAKE) place-xbar_ingress synth-xbar_switch synth-cobia_xbar

ci-early-xbar_ingress:
	$(SIGNOFF) signoff/xbar_ingress.toml --early $(PLACED_INGRESS)

ci-early-xbar_switch:
	$(SIGNOFF) signoff/xbar_switch.toml --early build/xbar_switch/1_synth.v

ci-early-cobia_xbar:
	$(SIGNOFF) signoff/cobia_xbar.toml --early build/cobia_xbar/1_synth.v

# ----------------------------------------------------------------------------
# Floorplan and scan
# ----------------------------------------------------------------------------

ci-floorplan:
	CHECK_LEVEL=xbar_ingress CHECK_ODB=$(PLACED_INGRESS) $(CI_OPENROAD) scripts/check_floorplan.tcl

# The damaged copy must fail, and on every item that its damage names.
ci-floorplan-bad:
	GOOD_ODB=$(PLACED_INGRESS) BAD_ODB=$(CI_DIR)/bad_ingress.odb \
	  $(CI_OPENROAD) tests/cases/bad_ingress_floorplan.tcl > $(CI_DIR)/bad_ingress.log 2>&1
	@if CHECK_LEVEL=xbar_ingress CHECK_ODB=$(CI_DIR)/bad_ingress.odb \
	     $(CI_OPENROAD) scripts/check_floorplan.tcl > $(CI_DIR)/bad_check.log 2>&1; then \
	  cat $(CI_DIR)/bad_check.log; echo "check_floorplan passed a damaged floorplan"; exit 1; \
	fi
	@for item in $$(cat tests/cases/bad_ingress_floorplan.expected); do \
	  grep -q "^FAIL $$item:" $(CI_DIR)/bad_check.log || { \
	    cat $(CI_DIR)/bad_check.log; echo "check_floorplan missed the damage to $$item"; exit 1; }; \
	done
	@echo "check_floorplan failed the damaged floorplan on every damaged item"

# ----------------------------------------------------------------------------
# Own simulations
# ----------------------------------------------------------------------------

ci-four-state:
	$(CI_MAKE) four-state four-state-bad

# The top's chains take about ten minutes and run in make signoff alone.
ci-scan:
	$(CI_MAKE) scan-shift-xbar_ingress scan-shift-bad

# The split needs every level's sign-off run, so CI shows only that the check
# fails on drops that add to more than 3%.
ci-ir-split-bad:
	$(CI_MAKE) ir-split-bad
