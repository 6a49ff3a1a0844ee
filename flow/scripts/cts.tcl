# ==============================================================================
# cts.tcl : partition clock trees to budget, then timing repair
# ==============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

load_stage 3_place.odb
set block [ord::get_db_block]

# Insertion of clk from the partition pin at the slow corner (ps)
set insertion_budget [dict get {xbar_ingress 250 xbar_switch 250} $flow_level]
set budget_tolerance 25

set root_buffer   BUFx16f_ASAP7_75t_L
set tree_buffers  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set delay_buffer  BUFx4_ASAP7_75t_L
set setup_margin  5
set hold_margin   5

# ------------------------------------------------------------------------------
# Register file clock pins
# ------------------------------------------------------------------------------

# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the flops. Their clock pins are taken off before the tree is built
# and joined to the register tree beside its nearest leaf afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {clk$} [[$iterm getMTerm] getName]]} {
      lappend sram_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
utl::report "[llength $sram_pins] register file clock pins taken off the tree"

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Buffers of the tree below one net, and of those the ones that drive no
# other buffer
proc leaf_buffers {net_name} {
  set leaves {}
  set pending [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set before [llength $pending]
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
          lappend pending $output
          break
        }
      }
      if {[llength $pending] == $before} {
        lappend leaves $inst
      }
    }
  }
  return $leaves
}

# Each register file clock pin (25 fF) gets a buffer of its own at the pin,
# driven from the net one level above the nearest leaf, and sized below. On a
# shared leaf the two pins would slow it and every flop on it by some 40 ps.
set sram_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set sram_index 0
set sram_buffers {}
foreach entry $sram_pins {
  lassign $entry iterm net_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest {}
  set best_distance inf
  foreach leaf [leaf_buffers $net_name] {
    if {[string match clkbuf_sram_* [$leaf getName]]} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $leaf
    }
  }

  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$sram_index]
  set net [odb::dbNet_create $block clknet_sram_$sram_index]
  $net setSigType CLOCK
  # One level above the leaf, since the pin's own buffer stands for it
  set feed [[$nearest findITerm A] getNet]
  set parent [$feed getFirstOutput]
  if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
    set feed [[[$parent getInst] findITerm A] getNet]
  }
  [$buffer findITerm A] connect $feed
  lappend sram_buffers $buffer
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set side [expr {[lindex [$nearest getLocation] 0] > $pin_x ? 1 : -1}]
  $buffer setLocation [expr {$pin_x + $side * 2500}] $pin_y
  $buffer setPlacementStatus PLACED
  utl::report "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$buffer getName],\
    fed like [$nearest getName] [format %.1f [ord::dbu_to_microns $best_distance]] um away"
  incr sram_index
}

# ------------------------------------------------------------------------------
# Clock port buffers
# ------------------------------------------------------------------------------

# The switch's clk pin sits in its south-east corner, and the tree's two
# roots stood 104 and 135 um away, on a wire driven straight from the port.
# The block's own constraints drive the port with a BUFx4 and the top drives
# it with its branch buffer, so the switch read 244.3 ps of insertion alone
# and 185.4 ps in flat timing (run 007), and the top balanced its pin to the
# wrong figure. Each clock port therefore drives one strong buffer beside
# its pin, which drives the tree's roots.
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  set pin_box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 3000)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000)}]
  set port_net [$block findNet $port]
  set loads {}
  foreach iterm [$port_net getITerms] {
    lappend loads $iterm
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $root_buffer] clkbuf_port_$port]
  set net [odb::dbNet_create $block clknet_port_$port]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::report "$port: [llength $loads] loads behind a port buffer at\
    [ord::dbu_to_microns $x], [ord::dbu_to_microns $y] um"
}

global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Register file clock buffers
# ------------------------------------------------------------------------------

# Fed one level above the leaves, the pins come some 20 ps early with the
# strongest buffer and 15 ps late one level lower (run 020 trials). Each pin's
# buffer takes the size that brings it nearest the registers' mean; all
# buffers try each size together, one timing update a size.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sram_sizes {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
proc sram_pin_arrival {buffer} {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $buffer} {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $found clk slow]} {
        return [expr {1e12 * [dict get $found clk slow]}]
      }
    }
  }
  return {}
}
set register_mean [lindex [insertion_summary [clock_arrivals clk slow]] 0]
set best [dict create]
foreach size $sram_sizes {
  foreach buffer $sram_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $size]
  }
  sta::worst_slack_cmd max
  foreach buffer $sram_buffers {
    set arrival [sram_pin_arrival $buffer]
    if {$arrival eq {}} {
      continue
    }
    set error [expr {abs($arrival - $register_mean)}]
    if {![dict exists $best [$buffer getName]] || $error < [lindex [dict get $best [$buffer getName]] 1]} {
      dict set best [$buffer getName] [list $size $error $arrival]
    }
  }
}
foreach buffer $sram_buffers {
  lassign [dict get $best [$buffer getName]] size error arrival
  $buffer swapMaster [[ord::get_db] findMaster $size]
  utl::report "[$buffer getName]: $size, [format %.1f $arrival] ps against a mean of\
    [format %.1f $register_mean] ps"
}
detailed_placement

# ------------------------------------------------------------------------------
# Gated branches
# ------------------------------------------------------------------------------

# The tree builder hangs the clock gates on a short tree of their own, so the
# flops behind a gate come out ahead of the rest. A buffer ahead of the gate's
# clock pin brings them back. A BUFx4 there adds about 25 ps (runs 019 and
# 020), so a buffer goes in only where the branch is more than half of that
# early, and then takes the size that leaves the branch nearest the mean: with
# a first guess of 15 ps and BUFx4 alone, run 019 put one before branches 9
# and 17 ps early and left them 9 and 18 ps late.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc gated_arrival {gate} {
  sta::worst_slack_cmd max
  set times {}
  foreach leaf [leaf_buffers [[[$gate findITerm GCLK] getNet] getName]] {
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $found clk slow]} {
          lappend times [expr {1e12 * [dict get $found clk slow]}]
        }
      }
    }
  }
  return [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0}]
}

set gate_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set mean [lindex [insertion_summary [clock_arrivals clk slow]] 0]
set gate_index 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set arrival [gated_arrival $gate]
  if {$arrival == 0.0} {
    continue
  }
  set before $arrival
  lassign [$gate getLocation] gate_x gate_y
  set step 25.0
  set added 0
  while {$arrival < $mean - $step / 2 && $added < 6} {
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [$gate getName]/CLK] \
      -location [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]] \
      -buffer_name clk_gate_${gate_index}_$added
    incr added
    detailed_placement
    # The buffer then takes the size that leaves the branch nearest the mean.
    set buffer [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
    set best_size {}
    foreach size $gate_sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set trial [gated_arrival $gate]
      if {$best_size eq {} || abs($trial - $mean) < $best_error} {
        set best_size $size
        set best_error [expr {abs($trial - $mean)}]
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best_size]
    detailed_placement
    estimate_parasitics -placement
    set previous $arrival
    set arrival [gated_arrival $gate]
    set step [expr {$arrival - $previous}]
    utl::report "[$gate getName]: [$buffer getName] as $best_size"
  }
  utl::report "[$gate getName]: gated flops at [format %.1f $arrival] ps (from\
    [format %.1f $before]) against a mean of [format %.1f $mean] ps after $added buffers"
  incr gate_index
}

# ------------------------------------------------------------------------------
# Insertion budget
# ------------------------------------------------------------------------------

# The tree builder takes no latency target, so a tree that comes out short is
# brought up to the budget by buffers between the clock pin and its root.
# The top balances against this figure, and a short tree would leave it to
# the top.

proc mean_insertion {} {
  return [lindex [insertion_summary [clock_arrivals clk slow]] 0]
}

# Budget buffers stand just inside the core from the clock pin.
set clock_pin [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set pin_location {}
foreach center [list [$clock_pin xCenter] [$clock_pin yCenter]] \
        low [list [$core xMin] [$core yMin]] high [list [$core xMax] [$core yMax]] {
  set inside [expr {min(max($center, $low + 1000), $high - 1000)}]
  lappend pin_location [ord::dbu_to_microns $inside]
}
set insertion [mean_insertion]
utl::report "clk insertion from the tree [format %.1f $insertion] ps, budget $insertion_budget ps"

set added 0
set step 0.0
while {$insertion < $insertion_budget - $step / 2 && $added < 16} {
  insert_buffer -buffer_cell $delay_buffer -net clk -location $pin_location \
    -buffer_name clk_budget_$added
  incr added
  detailed_placement
  estimate_parasitics -placement
  set previous $insertion
  set insertion [mean_insertion]
  set step [expr {$insertion - $previous}]
  utl::report "clk insertion [format %.1f $insertion] ps after $added budget buffers"
}

if {abs($insertion - $insertion_budget) > $budget_tolerance} {
  utl::warn FLOW 1 "clk insertion [format %.1f $insertion] ps misses the budget of\
    $insertion_budget ps by more than $budget_tolerance ps"
}

# ------------------------------------------------------------------------------
# Leaf sizes
# ------------------------------------------------------------------------------

# The leaves of one tree differ by up to 26 ps on the ingress's gated flit
# clocks, whose sixteen leaves all come out as BUFx16f (run 023, placement
# estimate). Each leaf that drives registers takes the size, from BUFx16f
# down to BUFx4, that brings its registers' mean nearest the mean of all
# registers: all leaves try each size together, one timing update a size.
# BUFx4 is the smallest, to keep the leaves' slew well inside the limit.
# The register file clock buffers are sized again in the same way against
# the same mean, since the steps above moved it. Sizes tried together leave
# each buffer's load on its parent unlike the final mix, so the buffers
# still furthest off then try each size alone, up to 24 of them.
set leaf_sizes {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                BUFx4_ASAP7_75t_L}
proc register_leaves {} {
  set groups [dict create]
  foreach entry [clock_arrivals clk slow] {
    set pin [sta::find_pin [lindex $entry 0]]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
        || [string match clkbuf_sram_* [[$driver getInst] getName]]} {
      continue
    }
    dict lappend groups [[$driver getInst] getName] $pin
  }
  return $groups
}
proc group_means {groups} {
  sta::worst_slack_cmd max
  set found [dict create]
  dict for {buffer pins} $groups {
    set times {}
    foreach pin $pins {
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $arrival clk slow]} {
        lappend times [expr {1e12 * [dict get $arrival clk slow]}]
      }
    }
    if {[llength $times]} {
      dict set found $buffer [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return $found
}
proc size_to_mean {groups sizes target} {
  set block [ord::get_db_block]
  set best [dict create]
  foreach size $sizes {
    dict for {buffer pins} $groups {
      [$block findInst $buffer] swapMaster [[ord::get_db] findMaster $size]
    }
    estimate_parasitics -placement
    dict for {buffer arrival} [group_means $groups] {
      set error [expr {abs($arrival - $target)}]
      if {![dict exists $best $buffer] || $error < [lindex [dict get $best $buffer] 1]} {
        dict set best $buffer [list $size $error]
      }
    }
  }
  dict for {buffer entry} $best {
    [$block findInst $buffer] swapMaster [[ord::get_db] findMaster [lindex $entry 0]]
  }
  estimate_parasitics -placement
  return [dict size $best]
}
set size_groups [register_leaves]
set sram_groups [dict create]
foreach buffer $sram_buffers {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $buffer} {
      dict lappend sram_groups [$buffer getName] \
        [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set size_target [lindex [insertion_summary [clock_arrivals clk slow]] 0]
set leaves [size_to_mean $size_groups $leaf_sizes $size_target]
set srams [size_to_mean $sram_groups $sram_sizes $size_target]

set off {}
dict for {buffer arrival} [group_means [dict merge $size_groups $sram_groups]] {
  lappend off [list $buffer [expr {abs($arrival - $size_target)}]]
}
set refined 0
foreach entry [lrange [lsort -real -decreasing -index 1 $off] 0 23] {
  lassign $entry buffer error
  if {$error <= 3.0} {
    break
  }
  set sizes [expr {[dict exists $sram_groups $buffer] ? $sram_sizes : $leaf_sizes}]
  set group [dict create $buffer [expr {[dict exists $sram_groups $buffer] ?
    [dict get $sram_groups $buffer] : [dict get $size_groups $buffer]}]]
  set inst [$block findInst $buffer]
  set best_size [[$inst getMaster] getName]
  set best_error $error
  foreach size $sizes {
    $inst swapMaster [[ord::get_db] findMaster $size]
    set trial [expr {abs([dict get [group_means $group] $buffer] - $size_target)}]
    if {$trial < $best_error} {
      set best_size $size
      set best_error $trial
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best_size]
  incr refined
}
detailed_placement
estimate_parasitics -placement
lassign [insertion_summary [clock_arrivals clk slow]] mean least greatest
utl::report "leaf sizes: $leaves leaves and $srams register file buffers sized, $refined sized\
  alone; clk mean [format %.1f $mean], least [format %.1f $least], greatest\
  [format %.1f $greatest] ps"

# ------------------------------------------------------------------------------
# Early leaves
# ------------------------------------------------------------------------------

# The tree builder leaves some leaves 10 to 13 ps ahead of the mean (run 020,
# the ingress's destination table). A BUFx2 ahead of such a leaf adds about
# that; one that takes its registers further from the mean is taken out.
set early_limit 8.0
proc leaf_groups {} {
  set groups [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict lappend groups [[$driver getInst] getName] $pin
  }
  return $groups
}
proc leaf_arrivals {groups} {
  sta::worst_slack_cmd max
  set found [dict create]
  dict for {leaf pins} $groups {
    set times {}
    foreach pin $pins {
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $arrival clk slow]} {
        lappend times [expr {1e12 * [dict get $arrival clk slow]}]
      }
    }
    if {[llength $times]} {
      dict set found $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return $found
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
set target [lindex [insertion_summary [clock_arrivals clk slow]] 0]
set groups [leaf_groups]
set before [leaf_arrivals $groups]
set added {}
set index 0
dict for {leaf arrival} $before {
  if {$arrival > $target - $early_limit} {
    continue
  }
  set inst [$block findInst $leaf]
  lassign [$inst getLocation] x y
  set name clk_early_$index
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$inst getName]/A] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name
  lappend added [list $leaf [[[[$inst findITerm A] getNet] getFirstOutput] getInst]]
  incr index
}
detailed_placement
estimate_parasitics -placement
set after [leaf_arrivals $groups]
set kept 0
foreach entry $added {
  lassign $entry leaf buffer
  if {abs([dict get $after $leaf] - $target) >= abs([dict get $before $leaf] - $target)} {
    take_out_buffer $buffer
  } else {
    incr kept
  }
}
detailed_placement
estimate_parasitics -placement
lassign [insertion_summary [clock_arrivals clk slow]] mean least greatest
utl::report "early leaves: $kept of [llength $added] delayed; clk mean [format %.1f $mean],\
  least [format %.1f $least], greatest [format %.1f $greatest] ps"

# ------------------------------------------------------------------------------
# Repair with the tree in place
# ------------------------------------------------------------------------------

# The port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# A level can bring its own setup repair (cts_repair_LEVEL.tcl, a stage
# input of that level only).
set repair_hook $::env(FLOW_SCRIPTS)/cts_repair_$flow_level.tcl
if {[file exists $repair_hook]} {
  source $repair_hook
} else {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
# Every switch input is a port register, and each needs two or three hold
# buffers at the fast corner, which is more than the default share allows.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 15
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $flow_build/4_cts.odb
stage_report 4_cts 20
slack_report 4_cts
clock_report 4_cts
