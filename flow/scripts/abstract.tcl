# ==============================================================================
# abstract.tcl : partition LEF and timing view for the top
# ==============================================================================

# The constraints leave out the input drivers while this is set, because
# write_timing_model would count the driver into every arc.
set ::env(ABSTRACT_VIEW) 1

source $::env(FLOW_SCRIPTS)/setup.tcl

set corner $::env(FLOW_CORNER)
set ::clock_tree_built 1
read_db $flow_build/6_final.odb
read_libraries [list $corner]
read_spef $flow_build/6_final.spef
read_constraints
set_layers

# The view must not carry the source latency of the block's own constraints.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${flow_level}_$corner $flow_build/${flow_level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $flow_build/$flow_level.lef
}
