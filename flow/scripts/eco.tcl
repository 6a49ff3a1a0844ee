# ==============================================================================
# eco.tcl : repair on extracted parasitics and a new route
# ==============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

set ::clock_tree_built 1
load_stage 5_route.odb
set block [ord::get_db_block]
file mkdir $flow_build/objects

# New and resized cells are timed on estimated wires until they are routed.
# A trial on the routed ingress repaired to +38.9 ps and read +7.8 ps after
# the new route (hold +5.0 to +4.3), so setup is repaired with 40 ps in hand.
set setup_margin 40
set hold_margin  5
# The top's hold repair after routing needs more buffers than a partition's
set hold_buffer_share [expr {$flow_level eq "cobia_xbar" ? 10 : 2}]
set max_rounds   1
if {[info exists ::env(ECO_ROUNDS)]} {
  set max_rounds $::env(ECO_ROUNDS)
}
set top_layer    [expr {$flow_level eq "cobia_xbar" ? "M7" : "M6"}]
set end_iter     64
if {[info exists ::env(ROUTE_END_ITER)]} {
  set end_iter $::env(ROUTE_END_ITER)
}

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

# A cell's master, location and orientation, to find what a repair changed
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Clock buffers whose sinks see more slew than this at the slow corner (ps)
# are upsized. Sign-off allows 60 ps at TT, and the routed leaves of the top
# read about the same at both corners.
set clock_slew_limit 55
set clock_buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}

proc slow_clock_drivers {limit} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set worst 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {![[$inst getMaster] isBlock]} {
        set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$driver ne "" && $worst > $limit && [string match BUF* [[$driver getMaster] getName]]} {
      lappend drivers $driver
    }
  }
  return $drivers
}

proc upsize_clock_drivers {drivers} {
  global clock_buffer_sizes
  set count 0
  foreach driver $drivers {
    if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} [[$driver getMaster] getName] -> size suffix]} {
      continue
    }
    set index [lsearch -exact $clock_buffer_sizes $size]
    if {$index < 0 || $index == [llength $clock_buffer_sizes] - 1} {
      continue
    }
    replace_cell [$driver getName] [lindex $clock_buffer_sizes [expr {$index + 1}]]$suffix
    incr count
  }
  return $count
}

# ------------------------------------------------------------------------------
# Partition clock pins of the top
# ------------------------------------------------------------------------------

# The tree stage pads each partition branch against placement estimates, and
# after routing the pins of run 006 were 22 ps early to 49 ps late. Each pin
# whose register arrival (pin arrival plus its partition's routed latency)
# is more than 40 ps off the tree stage's sink budget of 500 ps is brought
# back to it, by delay buffers added beside the pin or pads of the tree
# stage removed. Up to run 013 the target was the extracted mean of the
# top's flops instead, which routing moves later than the budget: in run
# 013 that mean reached 592.3 ps in the second round and the switch's pin,
# 8.8 ps from the budget, was moved 72.7 ps later for a gap of 50.2 ps to
# the mean. Flat timing then read insertion at 692.1 ps, skew across the
# boundaries at 147.9 ps and 14 hold misses at FF from the ingress copies
# into the switch. In run 010 the routed pins came 20 to 37 ps early
# against the mean, and bringing them to within 10 ps of it left 1,113
# cluster inputs of the ingresses missing hold by up to 47.6 ps at FF.
set pin_tolerance 40
set pad_step      20.0
set sink_budget   500

proc partition_latency {partition} {
  global build_dir
  set report [open $build_dir/$partition/reports/6_final_clock.txt]
  set text [read $report]
  close $report
  if {![regexp {\nclk\s+slow\s+([0-9.]+)} $text -> mean]} {
    error "no slow clk insertion in the final report of $partition"
  }
  return $mean
}

proc clock_pin_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {1e12 * [dict get $found clk slow]}]
}

# Errors of every partition clk pin against its target, as {iterm error}
proc partition_pin_errors {} {
  global sink_budget
  set errors {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm clk]
    set target [expr {$sink_budget - [partition_latency [[$inst getMaster] getName]]}]
    lappend errors [list $iterm [expr {[clock_pin_arrival $iterm] - $target}]]
  }
  return $errors
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A pad of the tree stage is taken out by moving its loads to its input net.
proc remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

proc balance_partition_pins {round} {
  global pin_tolerance pad_step
  foreach entry [partition_pin_errors] {
    lassign $entry iterm error
    set name [[$iterm getInst] getName]
    set steps [expr {int(round(abs($error) / $pad_step))}]
    if {abs($error) <= $pin_tolerance || $steps == 0} {
      continue
    }
    if {$error < 0} {
      lassign [$iterm getAvgXY] found x y
      for {set step 0} {$step < $steps} {incr step} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$iterm getNet] getName] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name clk_eco_pad_${round}_[string map {u_ ""} $name]_$step
      }
      utl::report "$name clk pin [format %.1f $error] ps off, $steps delay buffers added"
    } else {
      set removed 0
      while {$removed < $steps} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "" || ![regexp {^clk_(branch|eco)_.*pad} [$driver getName]]} {
          break
        }
        remove_pad $driver
        incr removed
      }
      utl::report "$name clk pin [format %.1f $error] ps off, $removed pads removed"
    }
  }
}

# The top's own steps, its registers and wires round the partitions
if {$flow_level eq "cobia_xbar"} {
  source $::env(FLOW_SCRIPTS)/eco_top.tcl
  set top_registers [clk_registers]
}

for {set round 1} {$round <= $max_rounds} {incr round} {
  lassign [extracted_slack $flow_build/objects/5_3_eco_$round.spef] setup hold
  set slow_clocks [slow_clock_drivers $clock_slew_limit]
  utl::report "round $round, extracted: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps,\
    [llength $slow_clocks] clock drivers over $clock_slew_limit ps of slew"
  set pins_off 0
  set groups {}
  if {$flow_level eq "cobia_xbar"} {
    set groups [early_register_groups $top_registers]
    foreach entry [partition_pin_errors] {
      lassign $entry iterm error
      utl::report "round $round: [[$iterm getInst] getName] clk pin [format %+.1f $error] ps from its target"
      if {abs($error) > $pin_tolerance} {
        incr pins_off
      }
    }
  }
  if {$setup >= 0 && $hold >= 0 && [llength $slow_clocks] == 0 && $pins_off == 0
      && [llength $groups] == 0} {
    break
  }

  # The routed nets keep their global routes: only the nets that the repair
  # touches are routed again globally, with the capacities of grt.tcl.
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-$top_layer 0.10
  global_route -start_incremental
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }

  for {set step 0} {$step < 4 && [llength $slow_clocks]} {incr step} {
    utl::report "round $round: [upsize_clock_drivers $slow_clocks] clock drivers upsized"
    set slow_clocks [slow_clock_drivers $clock_slew_limit]
  }
  if {$pins_off} {
    balance_partition_pins $round
  }
  if {[llength $groups]} {
    utl::report "round $round: [delay_register_groups $round $groups] delay buffers at early registers"
  }
  if {$flow_level eq "cobia_xbar"} {
    utl::report "round $round: [detour_buffers $round $detour_limit] buffers on wires round the partitions"
  }
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
  # A repair that reaches its cap of new buffers stops with RSZ-0060; the
  # misses it leaves stand in the stage report and in sign-off.
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share} message]} {
    utl::warn FLOW 3 "round $round: hold repair stopped: $message"
  }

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

  # Detailed routing on top of the old wires rerouted every net over them
  # (1.4 million markers in a trial), so every wire is removed and the router
  # follows the kept guides, which repeat the old route where nothing changed.
  utl::report "round $round: $changed cells new, resized or moved, every net routed again on its guides"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $flow_build/reports/5_3_eco_drc.rpt \
    -droute_end_iter $end_iter -verbose 1
  if {![design_is_routed]} {
    error "unrouted nets left after the repair route"
  }
  write_db $flow_build/5_3_eco.odb
}

stage_report 5_3_eco 20
