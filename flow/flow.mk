# ==============================================================================
# flow.mk : implementation targets for every level
# ==============================================================================

FLOW_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(FLOW_DIR)/..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
BUILD_DIR    := $(PROJECT_DIR)/build
OPENROAD     := openroad -exit -no_init -no_splash
STAGE        := $(FLOW_SCRIPTS)/stage.sh

# The thread count reaches the stages through the environment, so that it
# stays out of the stamps and a change of it redoes nothing.
FLOW_THREADS ?= 8
export FLOW_THREADS

PARTITIONS   := xbar_ingress xbar_switch
LEVELS       := $(PARTITIONS) cobia_xbar

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

sdc_file = $(PROJECT_DIR)/constraints/$(1).sdc

rtl_xbar_ingress := $(wildcard $(PROJECT_DIR)/rtl/xbar_*.v $(PROJECT_DIR)/rtl/ingress_*.v)
rtl_xbar_switch  := $(wildcard $(PROJECT_DIR)/rtl/xbar_*.v $(PROJECT_DIR)/rtl/switch_*.v)
rtl_cobia_xbar   := $(wildcard $(PROJECT_DIR)/rtl/*.v)
RTL_HEADERS      := $(wildcard $(PROJECT_DIR)/rtl/*.vh)

# Plain flops must map to DFFHQN, whose scan twin SDFH has the same pins.
# The platform sets this list with '=', so it is given on the command line.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Yosys hooks that keep duplicated registers apart
synth_hook_xbar_switch := $(FLOW_SCRIPTS)/synth_keep_switch.tcl
synth_hook_cobia_xbar  := $(FLOW_SCRIPTS)/synth_keep_top.tcl

common_scripts := $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/report.tcl
size_inputs    := $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/reports/synth_stat.txt) \
                  $(FLOW_SCRIPTS)/sizes.tcl

stage_env = env FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD_DIR)/$(1) \
  FLOW_SCRIPTS=$(FLOW_SCRIPTS) FLOW_SDC=$(call sdc_file,$(1)) \
  BUILD_DIR=$(BUILD_DIR) SIGNOFF_MODE=func QT_QPA_PLATFORM=offscreen

.PHONY: flow $(foreach l,$(LEVELS),synth-$(l) floorplan-$(l) pdn-$(l) place-$(l)) \
        $(foreach p,$(PARTITIONS),abstract-$(p))

flow: place-cobia_xbar

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# ORFS runs in a folder of its own that is cleared first, so that a change of
# settings alone is never hidden by its date-based rules. The arguments are the
# target, the level, its build folder and the Verilog defines.
define synth_rule
$(1):
	@$(STAGE) $(3)/.stamp/synth $(3)/1_synth.v $(3)/logs/1_synth.log \
	  $(sort $(rtl_$(2))) $(RTL_HEADERS) $(PROJECT_DIR)/flow/$(2)/config.mk \
	  $(PROJECT_DIR)/flow/synth.mk $(synth_hook_$(2)) $(call sdc_file,$(2)) -- \
	  bash -c 'rm -rf $(3)/orfs && \
	    $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	      DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(2)/config.mk \
	      WORK_HOME=$(3)/orfs SDC_FILE=$(call sdc_file,$(2)) \
	      VERILOG_DEFINES="$(4)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	      $(3)/orfs/results/asap7/$(2)/base/1_2_yosys.v && \
	    mkdir -p $(3)/reports && \
	    cp $(3)/orfs/reports/asap7/$(2)/base/synth_stat.txt $(3)/reports/ && \
	    cp $(3)/orfs/results/asap7/$(2)/base/1_2_yosys.v $(3)/1_synth.v'
endef

$(foreach l,$(LEVELS),$(eval $(call synth_rule,synth-$(l),$(l),$(BUILD_DIR)/$(l),)))

# Trial size of the ingress with twelve VCs a port
.PHONY: synth-xbar_ingress-vc12
$(eval $(call synth_rule,synth-xbar_ingress-vc12,xbar_ingress,$(BUILD_DIR)/xbar_ingress_vc12,-DXBAR_VCS_PER_PORT=12))

# ------------------------------------------------------------------------------
# Floorplan, with scan flops swapped in
# ------------------------------------------------------------------------------

floorplan_script_xbar_ingress := floorplan_ingress.tcl
floorplan_script_xbar_switch  := floorplan_switch.tcl
floorplan_script_cobia_xbar   := floorplan_top.tcl

floorplan_inputs_xbar_ingress := $(size_inputs)
floorplan_inputs_xbar_switch  := $(size_inputs)
floorplan_inputs_cobia_xbar   := $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/$(p).lef \
                                   $(BUILD_DIR)/$(p)/$(p)_slow.lib $(BUILD_DIR)/$(p)/$(p)_fast.lib)

floorplan-xbar_ingress floorplan-xbar_switch: synth-xbar_ingress synth-xbar_switch
floorplan-cobia_xbar: synth-cobia_xbar $(foreach p,$(PARTITIONS),abstract-$(p))

define floorplan_rule
floorplan-$(1):
	@$(STAGE) $(BUILD_DIR)/$(1)/.stamp/floorplan $(BUILD_DIR)/$(1)/2_1_floorplan.odb \
	  $(BUILD_DIR)/$(1)/logs/2_1_floorplan.log \
	  $(BUILD_DIR)/$(1)/1_synth.v $(call sdc_file,$(1)) $(common_scripts) \
	  $(FLOW_SCRIPTS)/$(floorplan_script_$(1)) $(FLOW_SCRIPTS)/scan_swap.tcl \
	  $(floorplan_inputs_$(1)) -- \
	  $(call stage_env,$(1)) $(OPENROAD) $(FLOW_SCRIPTS)/$(floorplan_script_$(1))
endef

$(foreach l,$(LEVELS),$(eval $(call floorplan_rule,$(l))))

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

define pdn_rule
pdn-$(1): floorplan-$(1)
	@$(STAGE) $(BUILD_DIR)/$(1)/.stamp/pdn $(BUILD_DIR)/$(1)/2_floorplan.odb \
	  $(BUILD_DIR)/$(1)/logs/2_2_pdn.log \
	  $(BUILD_DIR)/$(1)/2_1_floorplan.odb $(call sdc_file,$(1)) $(common_scripts) \
	  $(FLOW_SCRIPTS)/pdn.tcl -- \
	  $(call stage_env,$(1)) $(OPENROAD) $(FLOW_SCRIPTS)/pdn.tcl
endef

$(foreach l,$(LEVELS),$(eval $(call pdn_rule,$(l))))

# ------------------------------------------------------------------------------
# Placement, with scan chains stitched after global placement
# ------------------------------------------------------------------------------

define place_rule
place-$(1): pdn-$(1)
	@$(STAGE) $(BUILD_DIR)/$(1)/.stamp/place $(BUILD_DIR)/$(1)/3_place.odb \
	  $(BUILD_DIR)/$(1)/logs/3_place.log \
	  $(BUILD_DIR)/$(1)/2_floorplan.odb $(call sdc_file,$(1)) $(common_scripts) \
	  $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl -- \
	  $(call stage_env,$(1)) $(OPENROAD) $(FLOW_SCRIPTS)/place.tcl
endef

$(foreach l,$(LEVELS),$(eval $(call place_rule,$(l))))

# ------------------------------------------------------------------------------
# Partition abstracts
# ------------------------------------------------------------------------------

# Each timing view is written in a session with one corner loaded, because a
# second corner leaks its clock-to-output times into the first one's view.
define abstract_rule
abstract-$(1): place-$(1)
	@$(STAGE) $(BUILD_DIR)/$(1)/.stamp/abstract_slow $(BUILD_DIR)/$(1)/$(1)_slow.lib \
	  $(BUILD_DIR)/$(1)/logs/4_abstract_slow.log \
	  $(BUILD_DIR)/$(1)/3_place.odb $(call sdc_file,$(1)) $(common_scripts) \
	  $(FLOW_SCRIPTS)/abstract.tcl -- \
	  $(call stage_env,$(1)) FLOW_CORNER=slow $(OPENROAD) $(FLOW_SCRIPTS)/abstract.tcl
	@$(STAGE) $(BUILD_DIR)/$(1)/.stamp/abstract_fast $(BUILD_DIR)/$(1)/$(1)_fast.lib \
	  $(BUILD_DIR)/$(1)/logs/4_abstract_fast.log \
	  $(BUILD_DIR)/$(1)/3_place.odb $(call sdc_file,$(1)) $(common_scripts) \
	  $(FLOW_SCRIPTS)/abstract.tcl -- \
	  $(call stage_env,$(1)) FLOW_CORNER=fast $(OPENROAD) $(FLOW_SCRIPTS)/abstract.tcl
endef

$(foreach p,$(PARTITIONS),$(eval $(call abstract_rule,$(p))))
