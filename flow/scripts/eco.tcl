# ==============================================================================
# eco.tcl : repair on extracted parasitics and incremental route
# ==============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

set ::clock_tree_built 1
load_stage 5_route.odb
set block [ord::get_db_block]
file mkdir $flow_build/objects

set setup_margin 5
set hold_margin  5

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

proc extract_and_read {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

extract_and_read $flow_build/objects/5_3_eco_before.spef
set before_setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set before_hold  [expr {1e12 * [sta::worst_slack_cmd min]}]
utl::report "extracted: setup [format %.1f $before_setup] ps, hold [format %.1f $before_hold] ps"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# A routed database that meets timing after extraction is passed on as it is.
set needed [expr {$before_setup < 0 || $before_hold < 0}]
if {$needed} {
  # Cells are recorded before the repair, so that only new, resized or moved
  # cells have their nets routed again.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2

  # Unchanged cells are locked while the new and resized ones are legalized.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lindex [dict get $before $name] 1] ne [$inst getLocation]
        && [lsearch -exact $changed $inst] < 0} {
      lappend changed $inst
    }
  }
  utl::report "[llength $changed] cells new, resized or moved"

  # Nets whose pins changed or moved lose their wires and are routed again.
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  utl::report "[dict size $touched] nets routed again"
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $flow_build/reports/5_3_eco_drc.rpt \
    -droute_end_iter 64 -verbose 1
}

if {![design_is_routed]} {
  error "unrouted nets left after the incremental route"
}

if {$needed} {
  extract_and_read $flow_build/objects/5_3_eco_after.spef
}
utl::report "after repair: setup [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps,\
  hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps"

write_db $flow_build/5_3_eco.odb
stage_report 5_3_eco 20
