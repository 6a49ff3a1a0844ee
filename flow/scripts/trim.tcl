# ==============================================================================
# trim.tcl : extraction of the routed database for the trim stage
# ==============================================================================

# The trim stage mends the last misses of a routed partition by hand-sized
# edits and routes only the nets that they touch (trim_apply.tcl). This
# session extracts the database as the ECO stage left it and writes the
# parasitics for that. Extraction drops the router's patches from the
# session, so the edits are made in a session of their own, on the database
# as routed.

source $::env(FLOW_SCRIPTS)/setup.tcl

set ::clock_tree_built 1
load_stage 5_3_eco.odb
file mkdir $flow_build/objects

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/objects/5_3_trim.spef
