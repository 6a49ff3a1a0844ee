# ==============================================================================
# finish.tcl : fill, final database, parasitics and reports
# ==============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

set ::clock_tree_built 1
load_stage 5_4_swap.odb

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers only, because decap cells dropped between routed wires can
# break metal spacing. Each Vt needs its own, since a gap takes the implant
# of its neighbours.
set fillers {}
foreach tag {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $flow_build/6_final.odb
write_def $flow_build/6_final.def
write_verilog $flow_build/6_final.v

# ------------------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/6_final.spef

# Each corner reads the extracted file on its own, as sign-off does.
foreach corner {slow fast} {
  read_spef -corner $corner $flow_build/6_final.spef
}

stage_report 6_final 20
slack_report 6_final
clock_report 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $flow_build/reports/6_final_electrical.txt
