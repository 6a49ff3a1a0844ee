# ==============================================================================
# trim_apply.tcl : edits on the routed database and a route of their nets
# ==============================================================================

# A level that is not trimmed (no TRIM in the environment) passes its
# database on unchanged.
#
# On the routed ingress of run 020 the clock reached the registers between
# 236.8 and 266.2 ps at SS after extraction (mean 250.3 ps): leaves of the
# ring node and the destination table came 11 to 13 ps ahead of the mean,
# and some leaves and the register files' own buffers 8 to 16 ps behind it.
# Full ECO rounds route every net again and moved the last hold miss by more
# than the repair's margin (-6.55 ps at FF after a repair with 5 ps in
# hand), so this stage changes a few cells and routes only the nets that
# they touch:
#
# - a leaf more than leaf_limit ahead of the mean gets a BUFx2 ahead of it,
#   unless a path that its registers launch has less than slack_limit of
#   setup slack, and one more than leaf_limit behind it is sized up a step,
#   unless a path into its registers has less than that;
# - slew, setup and hold are then repaired as in the ECO stage.
#
# Each clock edit is judged on the extracted wires of the nets that it left
# alone and on the resizer's estimate of the ones it made, and is taken back
# if its registers end further from the mean than before.
#
# Two edits were tried on the leaves of port 0's gated flit clock, whose
# registers stand in a column up to 55 um from the leaf and came up to
# 11.4 ps after the near ones on the same net (run 021 trials, routed and
# extracted): a copy of the leaf beside the far half, fed from the leaf's
# input, took the far registers to 281.4 ps, and the leaf moved to the
# middle of its registers took them all to about 270 ps. Neither is made.

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

set ::clock_tree_built 1
set trim [expr {[info exists ::env(TRIM)] && $::env(TRIM)}]

if {!$trim} {
  read_db $flow_build/5_3_eco.odb
  write_db $flow_build/5_3_trim.odb
  exit
}

load_stage 5_3_eco.odb
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $flow_build/objects/5_3_trim.spef
}

set leaf_limit   8.0
set slack_limit  30.0
set setup_margin 10
set hold_margin  8
set top_layer    [expr {$flow_level eq "cobia_xbar" ? "M7" : "M6"}]
set end_iter     64
set clock_buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Clock sinks of clk by the buffer that drives them: leaf -> {pin arrival}...
proc leaf_sinks {} {
  set groups [dict create]
  foreach entry [clock_arrivals clk slow] {
    lassign $entry name arrival
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict lappend groups [[$driver getInst] getName] [list $name $arrival]
  }
  return $groups
}

proc pin_arrivals {} {
  set found [dict create]
  foreach entry [clock_arrivals clk slow] {
    dict set found {*}$entry
  }
  return $found
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Largest distance of the given pins from the mean, in ps
proc worst_distance {pins arrivals mean} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, abs([dict get $arrivals $pin] - $mean))}]
  }
  return $worst
}

# Worst setup slack at the outputs (launch) or the data inputs (capture) of
# the registers of the given clock pins
proc register_slack {pins side} {
  set worst 1e30
  foreach pin $pins {
    set inst [[sta::sta_to_db_pin [sta::find_pin $pin]] getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {($side eq "launch" && [$iterm isOutputSignal])
          || ($side eq "capture" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK clk wclk rclk})} {
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {[string is double -strict $slack]} {
          set worst [expr {min($worst, $slack)}]
        }
      }
    }
  }
  return $worst
}

proc take_out_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------

# The resizer's journal needs the global router started.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.10
global_route -start_incremental

set before_state [dict create]
foreach inst [$block getInsts] {
  dict set before_state [$inst getName] [cell_state $inst]
}

set before [pin_arrivals]
lassign [insertion_summary [clock_arrivals clk slow]] mean least greatest
utl::report "trim: clk before, mean [format %.1f $mean], least [format %.1f $least],\
  greatest [format %.1f $greatest] ps"

# Each edit: kind, pins it moves, and what takes it back
set edits {}
set index 0
dict for {leaf sinks} [leaf_sinks] {
  set inst [$block findInst $leaf]
  set times [lmap entry $sinks {lindex $entry 1}]
  set pins [lmap entry $sinks {lindex $entry 0}]
  set leaf_mean [mean_of $times]

  if {$leaf_mean < $mean - $leaf_limit && [register_slack $pins launch] > $slack_limit} {
    lassign [$inst getLocation] x y
    set name clk_trim_delay_$index
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $leaf/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name
    set buffer [[[$inst findITerm A] getNet] getFirstOutput]
    lappend edits [list delay $leaf $pins [$buffer getInst]]
    incr index
  } elseif {$leaf_mean > $mean + $leaf_limit && [register_slack $pins capture] > $slack_limit
            && [regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size suffix]} {
    set step [lsearch -exact $clock_buffer_sizes $size]
    if {$step >= 0 && $step < [llength $clock_buffer_sizes] - 1} {
      set old [[$inst getMaster] getName]
      replace_cell $leaf [lindex $clock_buffer_sizes [expr {$step + 1}]]$suffix
      lappend edits [list size $leaf $pins $old]
    }
  }
}

set after [pin_arrivals]
set kept 0
foreach edit $edits {
  lassign $edit kind leaf pins undo
  set old_distance [worst_distance $pins $before $mean]
  set new_distance [worst_distance $pins $after $mean]
  set verdict kept
  if {$new_distance >= $old_distance} {
    set verdict "taken back"
    switch $kind {
      delay { take_out_buffer $undo }
      size  { replace_cell $leaf $undo }
    }
  } else {
    incr kept
  }
  utl::report "trim: $kind at $leaf, [llength $pins] registers, furthest from the mean\
    [format %.1f $old_distance] ps before and [format %.1f $new_distance] ps after: $verdict"
}
lassign [insertion_summary [clock_arrivals clk slow]] mean least greatest
utl::report "trim: $kept of [llength $edits] clock edits kept; clk mean [format %.1f $mean],\
  least [format %.1f $least], greatest [format %.1f $greatest] ps (nets not yet routed estimated)"

# ------------------------------------------------------------------------------
# Hold and slew
# ------------------------------------------------------------------------------

utl::report "trim: before repair, setup [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps,\
  hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps"
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
utl::report "trim: after repair, setup [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps,\
  hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps"

# ------------------------------------------------------------------------------
# Placement and route of the touched nets
# ------------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_state $name] && [dict get $before_state $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of every new, resized or moved cell lose their wires and are routed
# again; every other wire stays as routed.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_state $name] || [dict get $before_state $name] ne [cell_state $inst]} {
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
# A detailed route after edits stopped on a pin without an access point
# (DRT-1231) of a cell beside the edits, on a net that no edit touched (run
# 023). The nets of every cell within 2 um of a new, resized or moved cell
# therefore lose their wires as well, clock nets apart.
set near 2000
set bin_size 5000
set bins [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin_size}]} {$bx <= [$box xMax] / $bin_size} {incr bx} {
    for {set by [expr {[$box yMin] / $bin_size}]} {$by <= [$box yMax] / $bin_size} {incr by} {
      dict lappend bins "$bx,$by" $inst
    }
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_state $name] && [dict get $before_state $name] eq [cell_state $inst]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $near}]
  set y0 [expr {[$box yMin] - $near}]
  set x1 [expr {[$box xMax] + $near}]
  set y1 [expr {[$box yMax] + $near}]
  for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
      if {![dict exists $bins "$bx,$by"]} {
        continue
      }
      foreach other [dict get $bins "$bx,$by"] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"
              && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] $net
            incr neighbours
          }
        }
      }
    }
  }
}

global_route -end_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "trim: $changed cells new, resized or moved, their nets and $neighbours nets of cells\
  beside them, [dict size $touched] in all, routed again"
detailed_route -output_drc $flow_build/reports/5_3_trim_drc.rpt \
  -droute_end_iter $end_iter -verbose 1
if {![design_is_routed]} {
  error "unrouted nets left after the trim route"
}
write_db $flow_build/5_3_trim.odb
stage_report 5_3_trim
