# ============================================================================
# ir_split.mk : static drop split and feed model of the top
# ============================================================================

IR_SPLIT_DIR    := build/checks/ir
IR_SIGNOFF_DIR  ?= build/signoff
IR_PARTITIONS   := xbar_ingress xbar_switch

.PHONY: ir-split ir-split-bad feed-model feed-model-bad

# The sign-off runs of every level must have been made first (make signoff).
ir-split: feed-model
	python3 scripts/ir_split.py $(IR_SIGNOFF_DIR)/cobia_xbar $(IR_PARTITIONS:%=$(IR_SIGNOFF_DIR)/%)

# The committed feed points must be those that power_sources.tcl gives for
# the top's present grid. Argument: the feed points to compare.
define feed_check
	@mkdir -p $(IR_SPLIT_DIR)
	$(call stage_env,cobia_xbar) POWER_SOURCES=$(abspath $(IR_SPLIT_DIR))/power.toml \
	  $(OPENROAD) $(FLOW_SCRIPTS)/power_sources.tcl > $(IR_SPLIT_DIR)/feed.log 2>&1 \
	  || { cat $(IR_SPLIT_DIR)/feed.log; exit 1; }
	@if ! diff -q $(1) $(IR_SPLIT_DIR)/power.toml; then \
	  echo "FAIL feed model: $(1) is not the grid's, run make power-sources"; exit 1; \
	fi
	@echo "PASS feed model: $(1) matches the top's grid"
endef

feed-model: pdn-cobia_xbar
	$(call feed_check,signoff/cobia_xbar_power.toml)

# The committed feed points with the first point moved 4 um north must fail.
feed-model-bad: pdn-cobia_xbar
	@mkdir -p $(IR_SPLIT_DIR)
	sed '0,/\["M9", \([0-9.]*\), 17.000\]/s//["M9", \1, 21.000]/' signoff/cobia_xbar_power.toml \
	  > $(IR_SPLIT_DIR)/stale.toml
	@! cmp -s signoff/cobia_xbar_power.toml $(IR_SPLIT_DIR)/stale.toml || { echo "the damage changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) feed-model-stale; then \
	  echo "feed model passed stale feed points"; exit 1; \
	fi
	@echo "feed model failed the stale feed points"

# No prerequisite, so that feed-model-bad's own run of it builds nothing.
.PHONY: feed-model-stale
feed-model-stale:
	$(call feed_check,$(IR_SPLIT_DIR)/stale.toml)

# Logs whose drops add to 3.33% on VDD and 2.70% on VSS. Exactly the items
# of the expected file must fail.
ir-split-bad:
	@mkdir -p $(IR_SPLIT_DIR)
	@if python3 scripts/ir_split.py tests/cases/ir_split_over/cobia_xbar \
	    $(IR_PARTITIONS:%=tests/cases/ir_split_over/%) > $(IR_SPLIT_DIR)/bad.log; then \
	  cat $(IR_SPLIT_DIR)/bad.log; echo "ir split passed drops over the limit"; exit 1; \
	fi
	@cat $(IR_SPLIT_DIR)/bad.log
	@grep '^FAIL' $(IR_SPLIT_DIR)/bad.log | sed -E 's/^FAIL ([^:]*):.*/\1/' > $(IR_SPLIT_DIR)/bad.items
	@diff tests/cases/ir_split_over.expected $(IR_SPLIT_DIR)/bad.items \
	  || { echo "ir split failed other items than expected"; exit 1; }
	@echo "ir split failed exactly the damaged rail"
