# ==============================================================================
# swap.tcl : threshold-voltage swaps against setup misses on extracted wires
# ==============================================================================

# A cell swapped for its faster twin of another Vt keeps its footprint and
# pins, so the routed wires stay as they are and no new route is needed. The
# switch's full ECO route would take over an hour, and a route of only the
# nets that a repair changed left 1.1 million markers after a third of its
# first pass, with or without guides on the kept nets (run 009).
#
# This session extracts the routed database, which drops the router's
# patches from the session, so it only finds the swaps and writes them to a
# list. swap_apply.tcl then makes them on the database as routed.

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

set ::clock_tree_built 1
load_stage 5_3_trim.odb
set block [ord::get_db_block]
file mkdir $flow_build/objects

set setup_margin 20

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/objects/5_4_swap.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_build/objects/5_4_swap.spef
}
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
utl::report "extracted: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
if {$setup < 0} {
  # The resizer's database callbacks need the global router started.
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -repair_tns 100 \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -match_cell_footprint
}

# With the footprint matched, the repair may also size a cell up to a twin
# of the same width (24 cells of the switch in run 011, AND3x1 to AND3x2),
# whose pins are drawn differently, so the routed wires would miss them.
# Such a change is taken back and reported.
set list [open $flow_build/objects/5_4_swaps.txt w]
set count 0
set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name] && [dict get $before $name] ne $master} {
    if {[string map {_SL _ _L _ _R _} [dict get $before $name]] ne [string map {_SL _ _L _ _R _} $master]} {
      utl::warn FLOW 4 "$name changed from [dict get $before $name] to $master, which is not a Vt swap; taken back"
      $inst swapMaster [[ord::get_db] findMaster [dict get $before $name]]
      incr reverted
      continue
    }
    puts $list [list $name $master]
    incr count
  } elseif {![dict exists $before $name]} {
    error "the swaps added $name"
  }
}
close $list
foreach inst_name [dict keys $before] {
  if {[$block findInst $inst_name] eq "NULL"} {
    error "the swaps removed $inst_name"
  }
}
utl::report "$count cells swapped, $reverted size changes taken back: setup [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps,\
  hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps on the same parasitics"
