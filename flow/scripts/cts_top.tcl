# ==============================================================================
# cts_top.tcl : top clock tree balanced to the routed partitions
# ==============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

load_stage 3_place.odb
set block [ord::get_db_block]

# Arrival of clk at the top flops and at every partition's own registers,
# at the slow corner (ps)
set sink_budget     500
set sink_tolerance  20
set branch_tolerance 10

set root_buffer    BUFx16f_ASAP7_75t_L
set tree_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set delay_buffer   BUFx4_ASAP7_75t_L
set branch_buffer  BUFx12f_ASAP7_75t_L
set branch_spacing 60.0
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

# Partition clk pins are left out of the tree and get branches of their own
# below, each timed to its copy's routed latency. ring_clk stays on the tree.
set partition_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set target [expr {$sink_budget - [partition_latency [$master getName]]}]
  lappend partition_pins [list $iterm $target]
  $iterm disconnect
}

# ------------------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------------------

clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_insertion {} {
  set times {}
  foreach entry [clock_arrivals clk slow] {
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

# Budget buffers stand just inside the core from the clock pin.
set clock_pin [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set root_location {}
foreach center [list [$clock_pin xCenter] [$clock_pin yCenter]] \
        low [list [$core xMin] [$core yMin]] high [list [$core xMax] [$core yMax]] {
  lappend root_location [expr {min(max($center, $low + 1500), $high - 1500)}]
}

# The tree builder takes no latency target, so the register tree is brought
# up to the budget by buffers between the clock pin and its root.
set insertion [mean_insertion]
utl::report "top flops at [format %.1f $insertion] ps from the tree, budget $sink_budget ps"
set added 0
set step 0.0
while {$insertion < $sink_budget - $step / 2 && $added < 40} {
  insert_buffer -buffer_cell $delay_buffer -net clk \
    -location [lmap value $root_location {ord::dbu_to_microns $value}] \
    -buffer_name clk_budget_$added
  incr added
  detailed_placement
  estimate_parasitics -placement
  set previous $insertion
  set insertion [mean_insertion]
  set step [expr {$insertion - $previous}]
}
utl::report "top flops at [format %.1f $insertion] ps after $added budget buffers"

# ------------------------------------------------------------------------------
# Partition branches
# ------------------------------------------------------------------------------

# A branch runs from the clock pin along the east strip to the height of the
# partition pin, then west through the channels to a point 3 um outside the
# pin, with a buffer every branch_spacing um. A partition pin lies below the
# keep-out, so the branch of u_ingress_0 passes under it. Buffers at the far
# end then bring the branch up to its target.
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

set root_net [$block findNet clk]
set spine_x [expr {[$core xMax] - 1500}]
set branch_index 0
foreach entry $partition_pins {
  lassign $entry iterm target
  set name [[$iterm getInst] getName]
  lassign [approach_point $iterm] end_x end_y
  set start_y [$clock_pin yCenter]

  set points {}
  set spacing [ord::microns_to_dbu $branch_spacing]
  set vertical [expr {abs($end_y - $start_y)}]
  set direction [expr {$end_y > $start_y ? 1 : -1}]
  for {set along $spacing} {$along < $vertical} {incr along $spacing} {
    lappend points [list $spine_x [expr {$start_y + $direction * $along}]]
  }
  set horizontal [expr {abs($spine_x - $end_x)}]
  set direction [expr {$end_x > $spine_x ? 1 : -1}]
  for {set along 0} {$along < $horizontal} {incr along $spacing} {
    lappend points [list [expr {$spine_x + $direction * $along}] $end_y]
  }
  lappend points [list $end_x $end_y]

  set net $root_net
  set count 0
  foreach point $points {
    set net [new_buffer $branch_buffer clkbuf_branch_${branch_index}_$count $net $point]
    incr count
  }
  $iterm connect $net
  global_connect
  detailed_placement
  estimate_parasitics -placement

  set arrival [pin_arrival $iterm]
  utl::report "$name clk pin at [format %.1f $arrival] ps through $count buffers, target [format %.1f $target] ps"
  set step 0.0
  set added 0
  while {$arrival < $target - $step / 2 && $added < 40} {
    insert_buffer -buffer_cell $delay_buffer -net [$net getName] \
      -location [list [ord::dbu_to_microns $end_x] [ord::dbu_to_microns $end_y]] \
      -buffer_name clk_branch_${branch_index}_pad_$added
    incr added
    detailed_placement
    estimate_parasitics -placement
    set previous $arrival
    set arrival [pin_arrival $iterm]
    set step [expr {$arrival - $previous}]
  }
  utl::report "$name clk pin at [format %.1f $arrival] ps after $added pad buffers"
  if {abs($arrival - $target) > $branch_tolerance} {
    utl::warn FLOW 2 "$name clk pin misses its target by more than $branch_tolerance ps"
  }
  incr branch_index
}

# ------------------------------------------------------------------------------
# Repair with the tree in place
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $flow_build/4_cts.odb
stage_report 4_cts 20
slack_report 4_cts
clock_report 4_cts
