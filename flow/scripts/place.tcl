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

# The switch's 335 nets over the slew limit after extraction (1,421 pins,
# run 012) are BUFx2 nets with eight loads spread across the crossbar
# (bounding boxes of 60 to 105 by 20 to 36 um). The placement estimate gave
# them 0.57 of their extracted wire capacitance and 0.61 of their extracted
# slew; with the signal wires 1.7 times as resistive and capacitive the
# capacitance matched (0.97 at the median). Repaired at that scale, every
# net of the switch took 3,035 buffers (+16.5% area, run 013), most of them
# BUFx16f on long wires. So only nets with at least eight loads over at
# least 60 um of half perimeter get the repair at that scale, with buffers
# up to BUFx8, and then every net gets the usual one.
if {$flow_level eq "xbar_switch"} {
  set wide_loads 8
  set wide_span  [ord::microns_to_dbu 60.0]
  set wide_count 0
  set held_nets  {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set box [$net getTermBBox]
    if {$loads >= $wide_loads && [$box dx] + [$box dy] >= $wide_span} {
      incr wide_count
    } else {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  utl::report "wide nets repaired at 1.7 times the wire estimate: $wide_count"
  set large_buffers [get_lib_cells {*/BUFx10* */BUFx12* */BUFx16* */BUFx24*}]
  set_dont_use $large_buffers
  set_wire_rc -signal -resistance [expr {3.23151e-2 * 1.7}] -capacitance [expr {1.73323e-1 * 1.7}]
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10
  unset_dont_use $large_buffers
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}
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
