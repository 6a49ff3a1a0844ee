# ==============================================================================
# cts_top.tcl : top clock tree balanced to the routed partitions
# ==============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

load_stage 3_place.odb
set block [ord::get_db_block]


# Arrival of clk at the top flops and at every partition's own registers,
# at the slow corner (ps). The branch to u_ingress_0 runs about 370 um from
# the east clock pin. Through buffers every 60 um on wires estimated on M5,
# with two buffers beside the root, it took some 320 ps (run 014), and every
# sink was balanced to it at 550 ps. On M6 and M7, with stages of up to 80
# um and one buffer beside the root, it reached 254.9 ps on the placement
# estimate (run 017, trial tB), so every sink is balanced at the planned
# 500 ps.
set sink_budget     500
# The top's own flops could be clocked top_flop_lead ps ahead of that at the
# slow corner. Balanced with the partitions at 550 ps, the slice station
# registers were clocked 37 ps after the switch's output registers at the
# fast corner, where the top's long clock wires shrink less than the
# partitions' buffered trees, and 3,175 hold buffers delayed the switch's
# flit outputs (run 008, 23.0% of the top's own cell area against 10%). A
# lead of 40 ps (run 009) cut those to 99 chain ends, but the port budgets,
# taken at the mean arrival of the top's sinks, moved with the top's flops:
# the cluster inputs took the hold buffers instead, the top's port skew
# reached 52.6 ps and the skew across the boundaries 132 ps. The lead is 0
# again. The ECO stage keeps the same lead when it rebalances the pins.
set top_flop_lead   0
set top_flop_target [expr {$sink_budget - $top_flop_lead}]
set sink_tolerance  20
set branch_tolerance 10

set root_buffer    BUFx16f_ASAP7_75t_L
set tree_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set delay_buffer   BUFx4_ASAP7_75t_L
set delay_step     20.0
set branch_buffer  BUFx16f_ASAP7_75t_L
set branch_spacing 80.0
set branch_sizes   {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                    BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set setup_margin   5
set hold_margin    5

# ------------------------------------------------------------------------------
# Routed partition latencies
# ------------------------------------------------------------------------------

# The mean clk arrival at each partition's registers, from its final report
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

# ------------------------------------------------------------------------------
# Partition clock pins
# ------------------------------------------------------------------------------

# A point 3 um outside a partition pin, off the edge that it lies on
proc approach_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
    [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  set edge [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  set offset 3000
  switch $edge {
    0 { return [list [expr {[$box xMin] - $offset}] $y] }
    1 { return [list [expr {[$box xMax] + $offset}] $y] }
    2 { return [list $x [expr {[$box yMin] - $offset}]] }
    3 { return [list $x [expr {[$box yMax] + $offset}]] }
  }
}


# Partition clk pins are left out of the tree and get branches of their own
# below, each timed to its copy's routed latency. ring_clk stays on the tree.
# A branch is {name clock_pins target end_point}.
set branches {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set target [expr {$sink_budget - [partition_latency [$master getName]]}]
  lappend branches [list [$inst getName] [list $iterm] $target [approach_point $iterm]]
  $iterm disconnect
}

# The top's ungated flops are few and scattered over the strips and the east
# side, and the tree builder reached them over long wires, up to 90 ps after
# the gated slice registers (a trial of the stock tree). They are grouped in
# squares of group_size um, and each group gets a branch of its own, timed
# like the rest of the top's flops.
set group_size 60.0
set groups [dict create]
set group_dbu [ord::microns_to_dbu $group_size]
foreach iterm [[$block findNet clk] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]
      || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend groups "[expr {$x / $group_dbu}] [expr {$y / $group_dbu}]" $iterm
}
dict for {square iterms} $groups {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
  }
  set count [llength $iterms]
  lappend branches [list "[llength $iterms] flops in square [join $square ,]" $iterms $top_flop_target \
                      [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
}
utl::report "[dict size $groups] groups of ungated flops get branches of their own"

# ------------------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------------------

# Clustering by buffer load alone left ring_clk leaves 250 um long on
# average, whose routed slew reached 121 ps at TT (limit 60), so clusters are
# bounded in size and diameter.
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 50 \
  -repair_clock_nets -dont_use_dummy_load

# The tree builder's repair of the clock root put a chain of long-wire
# buffers between the clk port and the tree's root, 115 um apart (run 007,
# three of them over the clock slew limit). The clk trunk is built below as
# a branch with a buffer every branch_spacing um, so that chain is taken out
# and the branch ends at the tree's own root buffer.
proc root_wire_chain {port_name} {
  set chain {}
  set net [[ord::get_db_block] findNet $port_name]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match wire* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend chain [$inst getName]
    set net [[$inst findITerm Y] getNet]
  }
  return $chain
}
set root_wires [root_wire_chain clk]
# remove_buffers with no argument would strip every buffer in the design.
if {[llength $root_wires]} {
  remove_buffers {*}$root_wires
}
utl::report "long-wire buffers taken off the clk root: [llength $root_wires] ([join $root_wires {, }])"

# ------------------------------------------------------------------------------
# Long ring_clk nets
# ------------------------------------------------------------------------------

# The top's ring_clk flops stand in three far groups (beside u_ingress_0's
# ring pins, in the channel below the switch and along the east side), and
# the tree builder still drove sinks up to 209 um from a buffer, whose routed
# slew reached 113 ps at TT (run 007, limit 60), even with the clusters
# bounded. Each sink further than leaf_reach from its driver is therefore
# grouped with its neighbours in squares of leaf_square um, and each group
# gets a chain of buffers from the driver, one every leaf_reach um, the last
# at the group's centre. ring_clk's port skew limit is 250 ps, and hold
# inside the ring is repaired below.
set leaf_reach  45.0
set leaf_square 30.0
set leaf_buffer BUFx8_ASAP7_75t_L

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# A point moved out of any partition that it lies in, 3 um past the nearest
# edge, so that the legalizer does not carry a buffer far away.
proc outside_partitions {x y} {
  set margin 3000
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x <= [$box xMin] - $margin || $x >= [$box xMax] + $margin
        || $y <= [$box yMin] - $margin || $y >= [$box yMax] + $margin} {
      continue
    }
    set moves [list [list [expr {[$box xMin] - $margin}] $y] [list [expr {[$box xMax] + $margin}] $y] \
                 [list $x [expr {[$box yMin] - $margin}]] [list $x [expr {[$box yMax] + $margin}]]]
    set best [lindex $moves 0]
    foreach move $moves {
      lassign $move mx my
      lassign $best bx by
      if {abs($mx - $x) + abs($my - $y) < abs($bx - $x) + abs($by - $y)} {
        set best $move
      }
    }
    return $best
  }
  return [list $x $y]
}

proc split_long_clock_net {net} {
  global leaf_reach leaf_square leaf_buffer
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    return 0
  }
  lassign [iterm_xy $driver] dx dy
  set reach [ord::microns_to_dbu $leaf_reach]
  set square [ord::microns_to_dbu $leaf_square]
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [iterm_xy $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) <= $reach} {
      continue
    }
    # A partition pin gets a chain of its own, ending just off its edge.
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend groups "pin[$iterm getId]" $iterm
    } else {
      dict lappend groups "[expr {$x / $square}] [expr {$y / $square}]" $iterm
    }
  }
  set added 0
  dict for {key iterms} $groups {
    set cx 0
    set cy 0
    foreach iterm $iterms {
      lassign [iterm_xy $iterm] x y
      incr cx $x
      incr cy $y
    }
    set cx [expr {$cx / [llength $iterms]}]
    set cy [expr {$cy / [llength $iterms]}]
    if {[string match pin* $key]} {
      lassign [approach_point [lindex $iterms 0]] cx cy
    }
    set hops [expr {int(ceil((abs($cx - $dx) + abs($cy - $dy)) / double($reach)))}]
    set source $net
    for {set hop 1} {$hop <= $hops} {incr hop} {
      lassign [outside_partitions [expr {$dx + ($cx - $dx) * $hop / $hops}] \
                 [expr {$dy + ($cy - $dy) * $hop / $hops}]] x y
      set name "clkleaf_[$net getId]_[string map {{ } _} $key]_$hop"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] $name]
      set out [odb::dbNet_create $block net_$name]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $out
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set source $out
      incr added
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $source
    }
  }
  return $added
}

# Every net of the ring_clk tree, found from the port through its buffers
proc clock_tree_nets {port_name} {
  set nets {}
  set pending [list [[ord::get_db_block] findNet $port_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

set leaf_buffers 0
foreach net [clock_tree_nets ring_clk] {
  incr leaf_buffers [split_long_clock_net $net]
}
utl::report "buffers added on long ring_clk nets: $leaf_buffers"
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_insertion {{corner slow}} {
  set times {}
  foreach entry [clock_arrivals clk $corner] {
    if {![string match */clk [lindex $entry 0]]} {
      lappend times [lindex $entry 1]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc pin_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {1e12 * [dict get $found clk slow]}]
}

# ------------------------------------------------------------------------------
# Trunk and branches
# ------------------------------------------------------------------------------

# Every branch, and the trunk to the root of the register tree, starts at one
# strong buffer beside the clock pin, so that the pin's driver sees one load
# and no branch moves another when it is padded. Each runs along the east
# strip to the height of its end point, then west through the channels, the
# strips or the top regions, with a buffer every branch_spacing um, and is
# brought to its target by buffers at its far end. A partition pin lies
# below the keep-out, so the branch of u_ingress_0 passes under it. The
# branches are buffers all the way, like the partitions' own trees, so that
# they keep their balance at the fast corner, where wire delay does not
# shrink. The trees' nets above the leaves route on M6 and M7 (set_layers),
# whose wires have about 0.6 times the resistance of M5, and the stages are
# spread evenly along the path, at most branch_spacing um apart. Routed
# stages of 90 um on the lower layers reached 100 ps of slew, hence 60 um
# there (run 007); on M6 and M7 stages of up to 80 um left the partition
# pins at 5 to 10 ps of slew at the typical corner (run 017, trial t80, at
# global route).
# A last driver below BUFx4 left a group of flops at 97 ps.
proc new_buffer {master_name name source_net location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block net_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $net
}

set clock_pin [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set spine_x [expr {[$core xMax] - 1500}]
set pin_y [expr {min(max([$clock_pin yCenter], [$core yMin] + 1500), [$core yMax] - 1500)}]

# The register tree's root leaves the port net and becomes a branch end.
set port_net [$block findNet clk]
set tree_roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_roots $iterm
  }
}
if {[llength $tree_roots] != 1} {
  error "expected one root of the register tree on clk, found [llength $tree_roots]"
}
set tree_root [lindex $tree_roots 0]
lassign [[$tree_root getInst] getLocation] root_x root_y
$tree_root disconnect
set root_net [new_buffer $root_buffer clkbuf_top_root $port_net [list $spine_x $pin_y]]

# Branch points from the spine to an end point: one beside the root, so
# that the root drives short wires only, and the rest evenly along the path
# down the spine and then west or east, the last at the end point. Up to
# run 016 the points stood every branch_spacing um from each corner of the
# path, which put two buffers beside the root on branches that turn within
# one step of it; a trial with none beside the root left 110 ps of slew at
# the typical corner on the root's wires (run 017).
proc branch_points {end_x end_y} {
  global spine_x pin_y branch_spacing
  set spacing [ord::microns_to_dbu $branch_spacing]
  set vertical [expr {abs($end_y - $pin_y)}]
  set horizontal [expr {abs($spine_x - $end_x)}]
  set total [expr {$vertical + $horizontal}]
  set stages [expr {int(ceil(double($total) / $spacing))}]
  set y_step [expr {$end_y > $pin_y ? 1 : -1}]
  set x_step [expr {$end_x > $spine_x ? 1 : -1}]
  set points [list [list $spine_x $pin_y]]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$total * $stage / $stages}]
    if {$along <= $vertical} {
      lappend points [list $spine_x [expr {$pin_y + $y_step * $along}]]
    } else {
      lappend points [list [expr {$spine_x + $x_step * ($along - $vertical)}] $end_y]
    }
  }
  return $points
}

# The trunk is timed by the mean arrival at the top's flops.
set trunk [list "register tree" [list $tree_root] $top_flop_target [list $root_x $root_y]]
set branches [linsert $branches 0 $trunk]

proc branch_arrival {name iterms} {
  if {$name eq "register tree"} {
    return [mean_insertion]
  }
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [pin_arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# All chains are built first, so that the root buffer's load is final.
set branch_index 0
set built {}
foreach entry $branches {
  lassign $entry name iterms target end_point
  lassign $end_point end_x end_y
  set net $root_net
  set count 0
  foreach point [branch_points $end_x $end_y] {
    set net [new_buffer $branch_buffer clkbuf_branch_${branch_index}_$count $net $point]
    incr count
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend built [list $name $iterms $target $end_point $net $count $branch_index]
  incr branch_index
}
global_connect
detailed_placement
estimate_parasitics -placement

foreach entry $built {
  lassign $entry name iterms target end_point net count index
  lassign $end_point end_x end_y
  set arrival [branch_arrival $name $iterms]
  utl::report "$name at [format %.1f $arrival] ps through $count buffers, target [format %.1f $target] ps"

  # A buffer is added only while the gap exceeds half of the last step, and
  # the first step is taken as one delay buffer's.
  set step $delay_step
  set added 0
  while {$arrival < $target - $step / 2 && $added < 40} {
    insert_buffer -buffer_cell $delay_buffer -net [$net getName] \
      -location [list [ord::dbu_to_microns $end_x] [ord::dbu_to_microns $end_y]] \
      -buffer_name clk_branch_${index}_pad_$added
    incr added
    detailed_placement
    estimate_parasitics -placement
    set previous $arrival
    set arrival [branch_arrival $name $iterms]
    set step [expr {$arrival - $previous}]
  }
  utl::report "$name at [format %.1f $arrival] ps after $added pad buffers"

  # The last driver of the branch then takes the size that lands nearest
  # the target, which steps finer than a whole buffer.
  set driver {}
  foreach load [[[lindex $iterms 0] getNet] getITerms] {
    if {[$load isOutputSignal]} {
      set driver [$load getInst]
    }
  }
  set best [[$driver getMaster] getName]
  set best_error [expr {abs($arrival - $target)}]
  foreach size $branch_sizes {
    replace_cell [$driver getName] $size
    estimate_parasitics -placement
    set error [expr {abs([branch_arrival $name $iterms] - $target)}]
    if {$error < $best_error} {
      set best $size
      set best_error $error
    }
  }
  replace_cell [$driver getName] $best
  detailed_placement
  estimate_parasitics -placement
  set arrival [branch_arrival $name $iterms]
  utl::report "$name at [format %.1f $arrival] ps with a $best as the last driver"
  if {abs($arrival - $target) > $branch_tolerance} {
    utl::warn FLOW 2 "$name misses its target by more than $branch_tolerance ps"
  }
}
utl::report "top flops at [format %.1f [mean_insertion]] ps, [format %.1f [mean_insertion fast]] ps at the fast corner"

# ------------------------------------------------------------------------------
# Repair with the tree in place
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# Every cross-level input of the top lands on a port register, and the top
# has few cells of its own, so the share of new buffers is set high. The
# design's hold buffer area is held to its limit by the own checks.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $flow_build/4_cts.odb
stage_report 4_cts 20
slack_report 4_cts
clock_report 4_cts
