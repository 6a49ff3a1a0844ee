# ============================================================================
# checks.mk : scan shift and four-state simulations
# ============================================================================

CHECK_DIR      := build/checks
CHECK_OPENROAD := openroad -exit -no_init -no_splash -threads 2

# Placed databases now, the final ones once they exist
SCAN_STAGE     ?= 3_place
SCAN_LEVELS    := xbar_ingress xbar_switch cobia_xbar

scan_dir        = $(CHECK_DIR)/scan/$(1)
scan_partitions = $(if $(filter cobia_xbar,$(1)),$(call scan_dir,xbar_ingress) $(call scan_dir,xbar_switch))

.PHONY: checks scan-shift scan-shift-bad four-state four-state-bad floorplan-check floorplan-check-bad-top \
        $(SCAN_LEVELS:%=scan-shift-%)

checks: scan-shift scan-shift-bad floorplan-check floorplan-check-bad-top four-state four-state-bad design-checks design-checks-bad flat-timing flat-timing-bad ir-split ir-split-bad feed-model-bad

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

scan-shift: $(SCAN_LEVELS:%=scan-shift-%)

# The top's chains run through the partitions, so their netlists and traced
# chains are made first.
scan-shift-cobia_xbar: scan-shift-xbar_ingress scan-shift-xbar_switch

$(SCAN_LEVELS:%=scan-shift-%): scan-shift-%:
	scripts/scan_shift.sh build/$*/$(SCAN_STAGE).odb $(call scan_dir,$*) $(call scan_partitions,$*)

# Two chains of the placed ingress are broken. Exactly the items listed in
# the expected file must fail, and the run must end in failure.
SCAN_BAD := $(CHECK_DIR)/scan_bad

scan-shift-bad:
	@rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	GOOD_ODB=build/xbar_ingress/$(SCAN_STAGE).odb BAD_ODB=$(SCAN_BAD)/bad.odb \
	  $(CHECK_OPENROAD) tests/cases/bad_scan_chain.tcl > $(SCAN_BAD)/break.log 2>&1 \
	  || { cat $(SCAN_BAD)/break.log; exit 1; }
	@grep 'tied low' $(SCAN_BAD)/break.log
	@if scripts/scan_shift.sh $(SCAN_BAD)/bad.odb $(SCAN_BAD)/xbar_ingress > $(SCAN_BAD)/run.log 2>&1; then \
	  cat $(SCAN_BAD)/run.log; echo "scan shift passed broken chains"; exit 1; \
	fi
	@grep -E '^(Chain [0-9]|Scan flops on no chain)' $(SCAN_BAD)/run.log | tee $(SCAN_BAD)/items.log
	@while read -r line; do \
	  item=$$(echo "$$line" | sed -E 's/:.*//'); \
	  case "$$line" in *FAIL) verdict=FAIL ;; *) verdict=PASS ;; esac; \
	  if grep -qx "$$item" tests/cases/bad_scan_chain.expected; then wanted=FAIL; else wanted=PASS; fi; \
	  if [ $$verdict != $$wanted ]; then echo "$$item: $$verdict, expected $$wanted"; exit 1; fi; \
	done < $(SCAN_BAD)/items.log
	@echo "scan shift failed exactly the broken chains"

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Every level is checked on its placed and its final database. Each run
# prints its items, and the target fails if any run did.
FLOORPLAN_DIR    := $(CHECK_DIR)/floorplan
FLOORPLAN_STAGES := 3_place 6_final

floorplan-check:
	@mkdir -p $(FLOORPLAN_DIR)
	@failed=0; \
	for level in $(SCAN_LEVELS); do \
	  for stage in $(FLOORPLAN_STAGES); do \
	    log=$(FLOORPLAN_DIR)/$$level.$$stage.log; \
	    CHECK_LEVEL=$$level CHECK_ODB=build/$$level/$$stage.odb \
	      $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(PASS|FAIL) |^check_floorplan' $$log || { tail -5 $$log; failed=1; }; \
	  done; \
	done; \
	test $$failed -eq 0

# The damaged copy of the placed top must fail on every item that its damage
# names.
FLOORPLAN_BAD := $(CHECK_DIR)/floorplan_bad_top

floorplan-check-bad-top:
	@rm -rf $(FLOORPLAN_BAD) && mkdir -p $(FLOORPLAN_BAD)
	GOOD_ODB=build/cobia_xbar/3_place.odb BAD_ODB=$(FLOORPLAN_BAD)/bad.odb \
	  $(CHECK_OPENROAD) tests/cases/bad_top_floorplan.tcl > $(FLOORPLAN_BAD)/damage.log 2>&1 \
	  || { cat $(FLOORPLAN_BAD)/damage.log; exit 1; }
	@if CHECK_LEVEL=cobia_xbar CHECK_ODB=$(FLOORPLAN_BAD)/bad.odb \
	     $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(FLOORPLAN_BAD)/check.log 2>&1; then \
	  cat $(FLOORPLAN_BAD)/check.log; echo "check_floorplan passed a damaged top"; exit 1; \
	fi
	@for item in $$(cat tests/cases/bad_top_floorplan.expected); do \
	  grep -q "^FAIL $$item:" $(FLOORPLAN_BAD)/check.log || { \
	    cat $(FLOORPLAN_BAD)/check.log; echo "check_floorplan missed the damage to $$item"; exit 1; }; \
	done
	@echo "check_floorplan failed the damaged top on every damaged item"

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

FOUR_STATE_MODELS := sim/fakeregfile_128x64.v sim/ICGx2_ASAP7_75t_R.v

four-state:
	@mkdir -p $(CHECK_DIR)/four_state
	iverilog -g2012 -I rtl -o $(CHECK_DIR)/four_state/bench.vvp scripts/four_state_tb.sv \
	  rtl/*.v $(FOUR_STATE_MODELS)
	vvp -n $(CHECK_DIR)/four_state/bench.vvp

# The RTL copy has the pool credit state of the ingress left without reset.
FOUR_STATE_BAD := $(CHECK_DIR)/four_state_bad

four-state-bad:
	@rm -rf $(FOUR_STATE_BAD) && mkdir -p $(FOUR_STATE_BAD)
	@cp -r rtl $(FOUR_STATE_BAD)/
	patch -s -d $(FOUR_STATE_BAD) -p1 < tests/cases/four_state_no_reset.patch
	iverilog -g2012 -I $(FOUR_STATE_BAD)/rtl -o $(FOUR_STATE_BAD)/bench.vvp scripts/four_state_tb.sv \
	  $(FOUR_STATE_BAD)/rtl/*.v $(FOUR_STATE_MODELS)
	@if vvp -n $(FOUR_STATE_BAD)/bench.vvp > $(FOUR_STATE_BAD)/run.log 2>&1; then \
	  cat $(FOUR_STATE_BAD)/run.log; echo "four-state passed a register without reset"; exit 1; \
	fi
	@grep -q '^Unknown clu_credit_valid' $(FOUR_STATE_BAD)/run.log || { \
	  cat $(FOUR_STATE_BAD)/run.log; echo "four-state missed the unknown clu_credit_valid"; exit 1; }
	@head -3 $(FOUR_STATE_BAD)/run.log
	@echo "four-state failed the register without reset"

# ----------------------------------------------------------------------------
# Congestion map
# ----------------------------------------------------------------------------

# Drawn from the guides of a level's global route (5_1_grt.odb)
CONGESTION_DIR := $(CHECK_DIR)/congestion
congestion_top_layer = $(if $(filter cobia_xbar,$(1)),M7,M6)

.PHONY: $(SCAN_LEVELS:%=congestion-map-%)

$(SCAN_LEVELS:%=congestion-map-%): congestion-map-%:
	@mkdir -p $(CONGESTION_DIR)
	MAP_ODB=build/$*/5_1_grt.odb MAP_CSV=$(CONGESTION_DIR)/$*.csv MAP_TOP_LAYER=$(call congestion_top_layer,$*) \
	  $(CHECK_OPENROAD) scripts/congestion_map.tcl > $(CONGESTION_DIR)/$*.log 2>&1 \
	  || { cat $(CONGESTION_DIR)/$*.log; exit 1; }
	@grep '^Congestion map' $(CONGESTION_DIR)/$*.log
	python3 scripts/congestion_png.py $(CONGESTION_DIR)/$*.csv $(CONGESTION_DIR)/$*.png 2
