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
# stays out of the stamps and a change of it redoes nothing. ECO_ROUNDS, when
# given, caps the repair rounds of the ECO stage (one by default) and is
# part of that stage's stamp.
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
        $(foreach l,$(LEVELS),cts-$(l) grt-$(l) route-$(l) eco-$(l) trim-$(l) swap-$(l) finish-$(l)) \
        $(foreach p,$(PARTITIONS),abstract-$(p))

flow: finish-cobia_xbar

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

# The stages of the top that time its paths read the partitions' timing
# views, so a new view redoes them even where the database before is equal.
timing_views_cobia_xbar := $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/$(p)_slow.lib \
                             $(BUILD_DIR)/$(p)/$(p)_fast.lib)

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
	  $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(timing_views_$(1)) -- \
	  $(call stage_env,$(1)) $(OPENROAD) $(FLOW_SCRIPTS)/place.tcl
endef

$(foreach l,$(LEVELS),$(eval $(call place_rule,$(l))))

# ------------------------------------------------------------------------------
# Clock tree, with repair against the propagated clocks
# ------------------------------------------------------------------------------

cts_script_xbar_ingress := cts.tcl
cts_script_xbar_switch  := cts.tcl
cts_script_cobia_xbar   := cts_top.tcl

# The switch brings its own setup repair after the tree (cts.tcl sources it).
cts_inputs_xbar_switch  := $(FLOW_SCRIPTS)/cts_repair_xbar_switch.tcl

# The top balances each partition pin to that partition's routed latency.
cts_inputs_cobia_xbar   := $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/reports/6_final_clock.txt)

define cts_rule
cts-$(1): place-$(1)
	@$(STAGE) $(BUILD_DIR)/$(1)/.stamp/cts $(BUILD_DIR)/$(1)/4_cts.odb \
	  $(BUILD_DIR)/$(1)/logs/4_cts.log \
	  $(BUILD_DIR)/$(1)/3_place.odb $(call sdc_file,$(1)) $(common_scripts) \
	  $(FLOW_SCRIPTS)/$(cts_script_$(1)) $(cts_inputs_$(1)) $(timing_views_$(1)) -- \
	  $(call stage_env,$(1)) $(OPENROAD) $(FLOW_SCRIPTS)/$(cts_script_$(1))
endef

$(foreach l,$(LEVELS),$(eval $(call cts_rule,$(l))))

# ------------------------------------------------------------------------------
# Global and detailed route
# ------------------------------------------------------------------------------

# The switch's detailed route fell from 33,025 markers to 112 in 21
# iterations and then hardly moved (run 006, 2.5 hours on eight threads),
# and from 38,785 to 157 in 14 (run 007, 1 h 51 min on twelve). It is now
# repaired at global route and stops after 30 iterations. A full ECO route
# (every wire again) takes as long again and more: in run 010, after 609
# slew buffers and 906 resized cells, the router still had 29,403 markers
# after four passes, where the first route had 1,903 after three, and it
# was stopped. So the switch gets no repair round of eco.tcl, and its
# setup misses after routing are taken by the Vt swaps of the swap stage,
# which need no new route (swap.tcl). In run 015 a slew repair on its
# extracted wires (215 buffers on 214 nets) was routed again in full on the
# kept guides in this stage: 262 markers were left after 16 passes, against
# 0 after 22 in its first route, and it was stopped, so the stage has no
# slew step either. The top gets up to four ECO rounds,
# since the hold repair of the first reaches its cap of new buffers; on the
# routed top of run 010 (a trial outside the flow, with the port register
# balancing and the detour buffers of eco_top.tcl) two rounds ended at
# setup +98.2 ps, hold +1.7 ps at FF and its port registers within 40 ps of
# their mean, but in run 014 the second round's new route left hold at
# -0.9 ps at FF. In run 014 each round repaired hold with 5 ps in hand, the
# new routes of rounds 1 and 2 left -3.5 and -9.2 ps at FF, and the third
# ended at +0.4 ps with no round left, so a fourth is allowed. A round runs
# only while a miss is left.
# The trim stage (trim_apply.tcl) mends the ingress's last clock, hold and
# slew misses with a route of the touched nets only; the other levels pass
# their ECO database through it unchanged.
trim_xbar_ingress          := 1
route_end_iter_xbar_switch := 30
eco_rounds_xbar_switch     := 0
eco_rounds_cobia_xbar      := 4
eco_inputs_cobia_xbar      := $(FLOW_SCRIPTS)/eco_top.tcl

define route_rule
grt-$(1): cts-$(1)
	@$(STAGE) $(BUILD_DIR)/$(1)/.stamp/grt $(BUILD_DIR)/$(1)/5_1_grt.odb \
	  $(BUILD_DIR)/$(1)/logs/5_1_grt.log \
	  $(BUILD_DIR)/$(1)/4_cts.odb $(call sdc_file,$(1)) $(common_scripts) \
	  $(FLOW_SCRIPTS)/grt.tcl $(timing_views_$(1)) -- \
	  $(call stage_env,$(1)) $(OPENROAD) $(FLOW_SCRIPTS)/grt.tcl

route-$(1): grt-$(1)
	@$(STAGE) $(BUILD_DIR)/$(1)/.stamp/route $(BUILD_DIR)/$(1)/5_route.odb \
	  $(BUILD_DIR)/$(1)/logs/5_2_route.log \
	  $(BUILD_DIR)/$(1)/5_1_grt.odb $(call sdc_file,$(1)) $(common_scripts) \
	  $(FLOW_SCRIPTS)/route.tcl -- \
	  $(call stage_env,$(1)) $(if $(route_end_iter_$(1)),ROUTE_END_ITER=$(route_end_iter_$(1))) \
	  $(OPENROAD) $(FLOW_SCRIPTS)/route.tcl

eco-$(1): route-$(1)
	@$(STAGE) $(BUILD_DIR)/$(1)/.stamp/eco $(BUILD_DIR)/$(1)/5_3_eco.odb \
	  $(BUILD_DIR)/$(1)/logs/5_3_eco.log \
	  $(BUILD_DIR)/$(1)/5_route.odb $(call sdc_file,$(1)) $(common_scripts) \
	  $(FLOW_SCRIPTS)/eco.tcl $(cts_inputs_$(1)) $(eco_inputs_$(1)) $(timing_views_$(1)) -- \
	  $(call stage_env,$(1)) $(if $(ECO_ROUNDS),ECO_ROUNDS=$(ECO_ROUNDS),$(if $(eco_rounds_$(1)),ECO_ROUNDS=$(eco_rounds_$(1)))) \
	  $(if $(route_end_iter_$(1)),ROUTE_END_ITER=$(route_end_iter_$(1))) \
	  $(OPENROAD) $(FLOW_SCRIPTS)/eco.tcl

trim-$(1): eco-$(1)
	@$(STAGE) $(BUILD_DIR)/$(1)/.stamp/trim $(BUILD_DIR)/$(1)/5_3_trim.odb \
	  $(BUILD_DIR)/$(1)/logs/5_3_trim.log \
	  $(BUILD_DIR)/$(1)/5_3_eco.odb $(call sdc_file,$(1)) $(common_scripts) \
	  $(FLOW_SCRIPTS)/trim.tcl $(FLOW_SCRIPTS)/trim_apply.tcl $(timing_views_$(1)) -- \
	  $(call stage_env,$(1)) $(if $(trim_$(1)),TRIM=1) \
	  $(if $(route_end_iter_$(1)),ROUTE_END_ITER=$(route_end_iter_$(1))) \
	  bash -c '$(if $(trim_$(1)),$(OPENROAD) $(FLOW_SCRIPTS)/trim.tcl && )\
	    $(OPENROAD) $(FLOW_SCRIPTS)/trim_apply.tcl'

swap-$(1): trim-$(1)
	@$(STAGE) $(BUILD_DIR)/$(1)/.stamp/swap $(BUILD_DIR)/$(1)/5_4_swap.odb \
	  $(BUILD_DIR)/$(1)/logs/5_4_swap.log \
	  $(BUILD_DIR)/$(1)/5_3_trim.odb $(call sdc_file,$(1)) $(common_scripts) \
	  $(FLOW_SCRIPTS)/swap.tcl $(FLOW_SCRIPTS)/swap_apply.tcl $(timing_views_$(1)) -- \
	  $(call stage_env,$(1)) bash -c '$(OPENROAD) $(FLOW_SCRIPTS)/swap.tcl && \
	    $(OPENROAD) $(FLOW_SCRIPTS)/swap_apply.tcl'
endef

$(foreach l,$(LEVELS),$(eval $(call route_rule,$(l))))

# ------------------------------------------------------------------------------
# Fill, final database and GDS
# ------------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_GDS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

block_lefs_cobia_xbar := $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/$(p).lef)
block_gds_cobia_xbar  := $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/6_final.gds)

# The register file has no layout in the kit, so its cell stays empty.
define finish_rule
finish-$(1): swap-$(1)
	@$(STAGE) $(BUILD_DIR)/$(1)/.stamp/finish $(BUILD_DIR)/$(1)/6_final.odb \
	  $(BUILD_DIR)/$(1)/logs/6_final.log \
	  $(BUILD_DIR)/$(1)/5_4_swap.odb $(call sdc_file,$(1)) $(common_scripts) \
	  $(FLOW_SCRIPTS)/finish.tcl -- \
	  $(call stage_env,$(1)) $(OPENROAD) $(FLOW_SCRIPTS)/finish.tcl
	@$(STAGE) $(BUILD_DIR)/$(1)/.stamp/gds $(BUILD_DIR)/$(1)/6_final.gds \
	  $(BUILD_DIR)/$(1)/logs/6_gds.log \
	  $(BUILD_DIR)/$(1)/6_final.def $(CELL_GDS) $(block_gds_$(1)) $(block_lefs_$(1)) -- \
	  env GDS_ALLOW_EMPTY='fakeregfile.*' bash -c '\
	    mkdir -p $(BUILD_DIR)/$(1)/objects && \
	    python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	      --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	      --output $(BUILD_DIR)/$(1)/objects/klayout.lyt \
	      --lef-files $(CELL_LEFS) $(block_lefs_$(1)) \
	      --reference-dir $(BUILD_DIR)/$(1) && \
	    klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD_DIR)/$(1)/6_final.def \
	      -rd in_files="$(CELL_GDS) $(block_gds_$(1))" -rd seal_file= \
	      -rd out_file=$(BUILD_DIR)/$(1)/6_final.gds \
	      -rd tech_file=$(BUILD_DIR)/$(1)/objects/klayout.lyt -rd layer_map= \
	      -r $(FLOW_HOME)/util/def2stream.py'
endef

$(foreach l,$(LEVELS),$(eval $(call finish_rule,$(l))))

# ------------------------------------------------------------------------------
# Partition abstracts
# ------------------------------------------------------------------------------

# Each timing view is written from the routed partition in a session with one
# corner loaded, because a second corner leaks its clock-to-output times into
# the first one's view.
define abstract_view
	@$(STAGE) $(BUILD_DIR)/$(1)/.stamp/abstract_$(2) $(BUILD_DIR)/$(1)/$(1)_$(2).lib \
	  $(BUILD_DIR)/$(1)/logs/7_abstract_$(2).log \
	  $(BUILD_DIR)/$(1)/6_final.odb $(BUILD_DIR)/$(1)/6_final.spef $(call sdc_file,$(1)) \
	  $(common_scripts) $(FLOW_SCRIPTS)/abstract.tcl -- \
	  $(call stage_env,$(1)) FLOW_CORNER=$(2) $(OPENROAD) $(FLOW_SCRIPTS)/abstract.tcl
endef

define abstract_rule
abstract-$(1): finish-$(1)
$(call abstract_view,$(1),slow)
$(call abstract_view,$(1),fast)
$(call abstract_view,$(1),typical)
endef

$(foreach p,$(PARTITIONS),$(eval $(call abstract_rule,$(p))))

# ------------------------------------------------------------------------------
# Bump feed points of the top
# ------------------------------------------------------------------------------

# The top's sign-off configuration includes the generated file, which is
# committed, so this is run again whenever the top's grid or die changes.
.PHONY: power-sources
power-sources: pdn-cobia_xbar
	$(call stage_env,cobia_xbar) POWER_SOURCES=$(PROJECT_DIR)/signoff/cobia_xbar_power.toml \
	  $(OPENROAD) $(FLOW_SCRIPTS)/power_sources.tcl
