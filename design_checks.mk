# ============================================================================
# design_checks.mk : cell mix, hold buffers, utilization and channels
# ============================================================================

DESIGN_CHECK_DIR    := build/checks/design
DESIGN_OPENROAD     := openroad -exit -no_init -no_splash -threads 2
DESIGN_CHECK_STAGE  ?= 6_final
DESIGN_PARTITIONS   := xbar_ingress xbar_switch
DESIGN_LEVELS       := $(DESIGN_PARTITIONS) cobia_xbar

# A level's databases, unless DESIGN_ODB_<level> or DESIGN_FLOORPLAN_<level>
# names another one
design_odb       = $(or $(DESIGN_ODB_$(1)),build/$(1)/$(DESIGN_CHECK_STAGE).odb)
design_floorplan = $(or $(DESIGN_FLOORPLAN_$(1)),build/$(1)/2_1_floorplan.odb)

design_env_xbar_ingress = CHECK_FLOORPLAN_ODB=$(call design_floorplan,xbar_ingress)
design_env_xbar_switch  = CHECK_FLOORPLAN_ODB=$(call design_floorplan,xbar_switch)
design_env_cobia_xbar   = CHECK_PARTITION_ODBS="$(foreach p,$(DESIGN_PARTITIONS),$(p) $(call design_odb,$(p)))"

# Arguments: level, database, log
design_check = CHECK_LEVEL=$(1) CHECK_ODB=$(2) $(design_env_$(1)) \
  $(DESIGN_OPENROAD) scripts/design_checks.tcl > $(3) 2>&1

.PHONY: design-checks design-checks-bad $(DESIGN_LEVELS:%=design-checks-%)

# ----------------------------------------------------------------------------
# Every level
# ----------------------------------------------------------------------------

design-checks: $(DESIGN_LEVELS:%=design-checks-%)

$(DESIGN_LEVELS:%=design-checks-%): design-checks-%:
	@mkdir -p $(DESIGN_CHECK_DIR)
	@status=0; \
	$(call design_check,$*,$(call design_odb,$*),$(DESIGN_CHECK_DIR)/$*.log) || status=$$?; \
	grep -v '^\[INFO ODB-0\(227\|394\)\]' $(DESIGN_CHECK_DIR)/$*.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Damaged inputs
# ----------------------------------------------------------------------------

# The routed ingress gets SLVT cells and hold buffers beyond their limits, and
# the floorplan of the top a channel 5 um too wide. Each check must fail, and
# on every item that its expected file lists with a measured figure.
DESIGN_BAD := $(DESIGN_CHECK_DIR)/bad

# Arguments: level, database to damage, damage script under tests/cases
define design_bad_case
	GOOD_ODB=$(2) BAD_ODB=$(DESIGN_BAD)/$(1).odb \
	  $(DESIGN_OPENROAD) tests/cases/$(3).tcl > $(DESIGN_BAD)/$(3).log 2>&1 \
	  || { cat $(DESIGN_BAD)/$(3).log; exit 1; }
	@grep -E '^(added|swapped|u_ingress_3 moved)' $(DESIGN_BAD)/$(3).log
	@if $(call design_check,$(1),$(DESIGN_BAD)/$(1).odb,$(DESIGN_BAD)/$(1).log); then \
	  cat $(DESIGN_BAD)/$(1).log; echo "design checks passed the damaged $(1)"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL)' $(DESIGN_BAD)/$(1).log
	@for item in $$(cat tests/cases/$(3).expected); do \
	  if ! grep -q "^FAIL $$item: " $(DESIGN_BAD)/$(1).log \
	     || grep -q "^FAIL $$item: cannot be measured" $(DESIGN_BAD)/$(1).log; then \
	    echo "design checks missed the damage to $$item of $(1)"; exit 1; \
	  fi; \
	done
endef

design-checks-bad:
	@rm -rf $(DESIGN_BAD) && mkdir -p $(DESIGN_BAD)
	$(call design_bad_case,xbar_ingress,$(call design_odb,xbar_ingress),bad_design_checks)
	$(call design_bad_case,cobia_xbar,$(call design_floorplan,cobia_xbar),bad_design_channel)
	@echo "design checks failed every damaged item"
