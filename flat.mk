# ============================================================================
# flat.mk : flat timing and clock tree across the hierarchy
# ============================================================================

FLAT_DIR      := build/checks/flat
FLAT_DEV_DIR  := $(FLAT_DIR)/dev
FLAT_LEVELS   := xbar_ingress xbar_switch cobia_xbar
FLAT_OPENROAD := openroad -exit -no_init -no_splash -threads 2

# With FLAT_DEV set, a level that has no final netlist yet is written from
# its latest database, and a missing SPEF fails without stopping the run.
FLAT_DEV ?=

flat_latest_db = $(firstword $(wildcard $(foreach stage,5_route 4_cts 3_place,build/$(1)/$(stage).odb)))
FLAT_EARLY     := $(if $(FLAT_DEV),$(foreach level,$(FLAT_LEVELS),$(if $(wildcard build/$(level)/6_final.v),,$(level))))
FLAT_NETLISTS  := $(FLAT_EARLY:%=$(FLAT_DEV_DIR)/%.v)

$(foreach level,$(FLAT_LEVELS),$(eval FLAT_NETLIST_$(level) ?= \
  $(if $(filter $(level),$(FLAT_EARLY)),$(FLAT_DEV_DIR)/$(level).v,build/$(level)/6_final.v)))
$(foreach level,$(FLAT_LEVELS),$(eval FLAT_SPEF_$(level) ?= build/$(level)/6_final.spef))
export FLAT_DEV $(FLAT_LEVELS:%=FLAT_NETLIST_%) $(FLAT_LEVELS:%=FLAT_SPEF_%)

.PHONY: flat-timing flat-timing-bad

# ----------------------------------------------------------------------------
# Netlists of unfinished levels
# ----------------------------------------------------------------------------

define flat_dev_netlist
$(FLAT_DEV_DIR)/$(1).v: $(call flat_latest_db,$(1))
	@test -n "$$<" || { echo "$(1) has no placed database"; exit 1; }
	@mkdir -p $(FLAT_DEV_DIR)
	@printf 'read_db %s\nwrite_verilog %s\n' $$< $$@ > $(FLAT_DEV_DIR)/$(1)_write.tcl
	$(FLAT_OPENROAD) $(FLAT_DEV_DIR)/$(1)_write.tcl
endef

$(foreach level,$(FLAT_EARLY),$(eval $(call flat_dev_netlist,$(level))))

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

flat-timing: $(FLAT_NETLISTS)
	scripts/flat_timing.sh $(FLAT_DIR)/run slow fast

# The clk branch into u_ingress_2 is made 300 ps late. The run must fail,
# and every line of the expected file must match a failed item.
FLAT_BAD := $(FLAT_DIR)/bad

flat-timing-bad: $(FLAT_NETLISTS)
	@if FLAT_DAMAGE=tests/cases/flat_late_branch.tcl \
	    scripts/flat_timing.sh $(FLAT_BAD) slow > $(FLAT_DIR)/bad.log 2>&1; then \
	  cat $(FLAT_DIR)/bad.log; echo "flat timing passed late clock branches"; exit 1; \
	fi
	@grep '^Late branch: ' $(FLAT_BAD)/slow.log || { \
	  cat $(FLAT_DIR)/bad.log; echo "the late branch was not applied"; exit 1; }
	@while read -r pattern; do \
	  grep -E "$$pattern" $(FLAT_BAD)/slow/summary.txt || { \
	    cat $(FLAT_DIR)/bad.log; echo "no item matches $$pattern"; exit 1; }; \
	done < tests/cases/flat_late_branch.expected
	@echo "flat timing failed the late clock branches"
