# ==============================================================================
# eco.tcl : repair on extracted parasitics and a new route
# ==============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

set ::clock_tree_built 1
load_stage 5_route.odb
set block [ord::get_db_block]
file mkdir $flow_build/objects

set setup_margin 5
set hold_margin  5
set max_rounds   1
if {[info exists ::env(ECO_ROUNDS)]} {
  set max_rounds $::env(ECO_ROUNDS)
}
set top_layer    [expr {$flow_level eq "cobia_xbar" ? "M7" : "M6"}]

# The database is written before each extraction, because extract_parasitics
# drops the router's patches from the session and the GDS would miss them.
write_db $flow_build/5_3_eco.odb

proc extracted_slack {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  return [list [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
}

# ------------------------------------------------------------------------------
# Rounds of repair and route
# ------------------------------------------------------------------------------

for {set round 1} {$round <= $max_rounds} {incr round} {
  lassign [extracted_slack $flow_build/objects/5_3_eco_$round.spef] setup hold
  utl::report "round $round, extracted: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
  if {$setup >= 0 && $hold >= 0} {
    break
  }

  # Cells are recorded before the repair, so that only new and resized cells
  # move in legalization.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2

  set changed 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Routing only the touched nets on top of the old wires left the router
  # without guides for the rest (over half a million markers in a trial), so
  # every net is routed again on a fresh global route.
  utl::report "round $round: $changed cells new or resized, every net routed again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-$top_layer 0.10
  pin_access
  global_route -congestion_iterations 50
  detailed_route -output_drc $flow_build/reports/5_3_eco_drc.rpt \
    -droute_end_iter 64 -verbose 1
  if {![design_is_routed]} {
    error "unrouted nets left after the repair route"
  }
  write_db $flow_build/5_3_eco.odb
}

stage_report 5_3_eco 20
