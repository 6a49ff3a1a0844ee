# ==============================================================================
# eco_slew.tcl : slew repair on extracted parasitics and a new route
# ==============================================================================

# Runs after eco.tcl in the ECO stage of a level that lists it in flow.mk
# (the switch). The switch's slew is repaired at global route on wires scaled
# by 1.3 (grt.tcl), and in run 014 its sign-off still read 229 pins on 54
# nets over the 320 ps limit at SS: synthesis buffers with eight loads spread
# across the switch, which read under the limit on the scaled estimate. On
# that routed database this script's extraction found the same 229 pins, and
# repair_design on the extracted wires, with the margin of the other levels,
# inserted 215 buffers on 214 nets and resized one cell.
#
# The repaired nets cannot be routed alone: a detailed route that kept the
# other nets' wires counted 1.3 million markers a third into its first pass
# (run 015 trial, as in run 009). So every wire is removed and the router
# follows the kept guides, which repeat the old route where nothing changed,
# as eco.tcl does for the other levels.

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

set ::clock_tree_built 1
load_stage 5_3_eco.odb
set block [ord::get_db_block]
file mkdir $flow_build/objects

set top_layer M6
set end_iter  64
if {[info exists ::env(ROUTE_END_ITER)]} {
  set end_iter $::env(ROUTE_END_ITER)
}

proc extracted_slew {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  return [sta::max_slew_violation_count]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set violations [extracted_slew $flow_build/objects/5_3_eco_slew_before.spef]
utl::report "extracted: $violations pins over the slew limit,\
  setup [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps,\
  hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps"
if {$violations == 0} {
  utl::report "no slew repair needed, database unchanged"
  exit
}

# Only the nets that the repair touches are routed again globally, with the
# capacities of grt.tcl.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.10
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

repair_design -slew_margin 10 -cap_margin 10

# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
    incr changed
  }
}
global_route -end_incremental
utl::report "$changed cells new, resized or moved, every net routed again on its guides"

foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $flow_build/reports/5_3_eco_slew_drc.rpt \
  -droute_end_iter $end_iter -verbose 1
if {![design_is_routed]} {
  error "unrouted nets left after the slew repair route"
}

# Written before the extraction, which drops the router's patches from the
# session.
write_db $flow_build/5_3_eco.odb
set violations [extracted_slew $flow_build/objects/5_3_eco_slew_after.spef]
utl::report "after the route, extracted: $violations pins over the slew limit,\
  setup [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps,\
  hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps"
stage_report 5_3_eco_slew 20
