# ==============================================================================
# route.tcl : detailed route and antenna check
# ==============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

set ::clock_tree_built 1
load_stage 5_1_grt.odb

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# A level may cap the router's iterations (ROUTE_END_ITER, set in flow.mk),
# so that a route that stops converging still ends with a database.
set end_iter 64
if {[info exists ::env(ROUTE_END_ITER)]} {
  set end_iter $::env(ROUTE_END_ITER)
}
detailed_route -output_drc $flow_build/reports/5_route_drc.rpt \
  -droute_end_iter $end_iter -verbose 1

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The ASAP7 technology LEF states no antenna rule, so this normally finds
# nothing. Diodes would need another detailed route.
if {[check_antennas -report_file $flow_build/reports/5_route_antenna.txt]} {
  repair_antennas
  detailed_route -output_drc $flow_build/reports/5_route_drc.rpt \
    -droute_end_iter $end_iter -verbose 1
  check_antennas -report_file $flow_build/reports/5_route_antenna.txt
}

if {![design_is_routed]} {
  error "unrouted nets left after detailed routing"
}

write_db $flow_build/5_route.odb
stage_report 5_route
