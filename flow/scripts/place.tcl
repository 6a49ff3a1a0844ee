# ==============================================================================
# place.tcl : global and detailed placement with scan stitching
# ==============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

load_stage 2_floorplan.odb

set place_density 0.60

# The top sees the partitions as blockages up to M6, so its congestion
# estimate is meaningless there and the routability loop never settles.
set placement_mode -routability_driven
if {$flow_level eq "cobia_xbar"} {
  set placement_mode {}
}

# ------------------------------------------------------------------------------
# First placement and scan chains
# ------------------------------------------------------------------------------

# The chains are stitched on a first placement, then the cells are placed
# again with the chain nets and port buffers in.
global_placement -density $place_density {*}$placement_mode
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

buffer_ports
global_placement -incremental -density $place_density {*}$placement_mode -timing_driven

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $flow_build/3_place.odb
stage_report 3_place 20

# Allocator paths of the switch, the known risk of the design
if {$flow_level eq "xbar_switch"} {
  report_checks -path_delay max -corner slow -to [get_pins u_alloc.*/D] \
    -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $flow_build/reports/3_place_alloc.txt
}
