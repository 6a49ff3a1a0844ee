# ============================================================================
# ir_split.mk : static drop split and feed model of the top
# ============================================================================

IR_SPLIT_DIR    := build/checks/ir
IR_SIGNOFF_DIR  ?= build/signoff
IR_PARTITIONS   := xbar_ingress xbar_switch

.PHONY: ir-split ir-split-bad feed-model

# The sign-off runs of every level must have been made first (make signoff).
ir-split: feed-model
	python3 scripts/ir_split.py $(IR_SIGNOFF_DIR)/cobia_xbar $(IR_PARTITIONS:%=$(IR_SIGNOFF_DIR)/%)

# The committed feed points must be those that power_sources.tcl gives for
# the top's present grid.
feed-model: pdn-cobia_xbar
	@mkdir -p $(IR_SPLIT_DIR)
	$(call stage_env,cobia_xbar) POWER_SOURCES=$(abspath $(IR_SPLIT_DIR))/power.toml \
	  $(OPENROAD) $(FLOW_SCRIPTS)/power_sources.tcl > $(IR_SPLIT_DIR)/feed.log 2>&1 \
	  || { cat $(IR_SPLIT_DIR)/feed.log; exit 1; }
	@if ! diff -q signoff/cobia_xbar_power.toml $(IR_SPLIT_DIR)/power.toml; then \
	  echo "FAIL feed model: signoff/cobia_xbar_power.toml is not the grid's, run make power-sources"; exit 1; \
	fi
	@echo "PASS feed model: signoff/cobia_xbar_power.toml matches the top's grid"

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
