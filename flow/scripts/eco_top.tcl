# ==============================================================================
# eco_top.tcl : the top's own repairs in the ECO stage (sourced by eco.tcl)
# ==============================================================================

# ------------------------------------------------------------------------------
# Registers of the top
# ------------------------------------------------------------------------------

# Sign-off holds the clk arrival at the top's registers on port paths within
# 50 ps of their mean at every corner. After routing in run 010 they spread
# from 505.1 to 612.4 ps round a mean of 587.1 ps: whole groups under one
# ungated leaf net came early, since the register tree gains more delay in
# routing at some leaves than at others. A group more than 30 ps early gets
# one BUFx4 delay buffer per 20 ps ahead of its registers, on its own leaf
# net. On the routed top of run 010 (a trial outside the flow), 32 buffers on
# 16 leaf nets, routed again, brought every such register within 50 ps of
# the mean (556.9 to 615.8 ps). Up to run 014 only the port registers were
# balanced so, and flat timing then read the top's clk registers from 495.7
# ps, at the ungated g_slice[3].station_valid_q, to 615.2 ps, a skew of
# 119.6 ps against 100 ps between two registers that the switch's outputs
# reach. The ungated flops hang on branches of strong buffers, which gain
# less delay in routing than the register tree. Every register of the top on
# clk is therefore balanced.
set group_tolerance 30
set group_step      20.0

proc top_instance {cell} {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || $inst eq "" || [[$inst getMaster] isBlock]} {
    return ""
  }
  return $inst
}

# The top's own flops clocked by clk, as a dict of name and instance
# (clock gates left out)
proc clk_registers {} {
  set registers [dict create]
  foreach cell [all_registers -clock clk -cells] {
    set inst [top_instance $cell]
    if {$inst ne "" && [[$inst getMaster] isSequential]
        && ![string match ICG* [[$inst getMaster] getName]]} {
      dict set registers [get_full_name $cell] $inst
    }
  }
  if {![dict size $registers]} {
    error "no register of the top on clk"
  }
  return $registers
}

# Early groups as {leaf_net steps register...}
proc early_register_groups {registers} {
  global group_tolerance group_step
  set arrivals [dict create]
  foreach entry [clock_arrivals clk slow] {
    lassign $entry pin time
    if {[regsub {/CLK$} $pin {} name] && [dict exists $registers $name]} {
      dict set arrivals $name $time
    }
  }
  if {![dict size $arrivals]} {
    error "no clk arrival at the top's registers"
  }
  set times [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  utl::report "[dict size $arrivals] registers: mean [format %.1f $mean] ps,\
    [format %.1f [tcl::mathfunc::min {*}$times]] to [format %.1f [tcl::mathfunc::max {*}$times]] ps"
  set groups [dict create]
  dict for {name time} $arrivals {
    set early [expr {$mean - $time}]
    set steps [expr {int(round(($early - 10) / $group_step))}]
    if {$early <= $group_tolerance || $steps < 1} {
      continue
    }
    set net [[[dict get $registers $name] findITerm CLK] getNet]
    dict lappend groups "[$net getName] $steps" $name
  }
  set result {}
  dict for {key names} $groups {
    lappend result [list {*}$key {*}$names]
  }
  return $result
}

# The groups are found again here, since the ECO round upsizes slow clock
# drivers first, which brings their leaves earlier: on the run 010 top, one
# round from the groups found before the upsizing left port registers from
# 516.7 to 612.5 ps round a mean of 589.0 ps (a trial outside the flow).
proc delay_register_groups {round groups} {
  global top_registers
  set groups [early_register_groups $top_registers]
  set count 0
  foreach group $groups {
    set names [lassign $group net steps]
    set pins [lmap name $names {sta::find_pin $name/CLK}]
    for {set step 0} {$step < $steps} {incr step} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
        -buffer_name clk_eco_group_${round}_[incr count]
    }
    utl::report "[llength $names] registers on $net: $steps delay buffers"
  }
  return $count
}

# ------------------------------------------------------------------------------
# Wires round the partitions
# ------------------------------------------------------------------------------

# A two-pin net of the top whose straight line crosses a partition is routed
# round it, and the repair, whose buffers follow the straight line, cannot
# buffer it: in run 010 three ring_out_data nets ran 129 um from the west side
# of the switch to its east side round its south edge and read 369 to 438 ps
# of slew at SS. Such a net over 90% of the slew limit gets a buffer beside
# the partition edge that its route takes, halfway between its ends.
set detour_gap    3.0
set detour_buffer BUFx12f_ASAP7_75t_R

proc segment_crosses {x1 y1 x2 y2 box} {
  lassign $box xl yl xh yh
  foreach t {0.1 0.2 0.3 0.4 0.5 0.6 0.7 0.8 0.9} {
    set x [expr {$x1 + $t * ($x2 - $x1)}]
    set y [expr {$y1 + $t * ($y2 - $y1)}]
    if {$x > $xl && $x < $xh && $y > $yl && $y < $yh} {
      return 1
    }
  }
  return 0
}

# Whether an axis-aligned segment enters the box
proc leg_enters {x1 y1 x2 y2 box} {
  lassign $box xl yl xh yh
  return [expr {max($x1, $x2) > $xl && min($x1, $x2) < $xh
                && max($y1, $y2) > $yl && min($y1, $y2) < $yh}]
}

# Whether one of the two L-shaped paths between two points keeps out of the box
proc l_path_clear {x1 y1 x2 y2 box} {
  if {![leg_enters $x1 $y1 $x2 $y1 $box] && ![leg_enters $x2 $y1 $x2 $y2 $box]} {
    return 1
  }
  return [expr {![leg_enters $x1 $y1 $x1 $y2 $box] && ![leg_enters $x1 $y2 $x2 $y2 $box]}]
}

# The point beside an edge of the box, halfway across it, through which the
# shortest L-shaped detour runs, or "" if none stays in the core
proc detour_point {x1 y1 x2 y2 box} {
  global detour_gap
  lassign $box xl yl xh yh
  set core [[ord::get_db_block] getCoreArea]
  set cxl [ord::dbu_to_microns [$core xMin]]
  set cyl [ord::dbu_to_microns [$core yMin]]
  set cxh [ord::dbu_to_microns [$core xMax]]
  set cyh [ord::dbu_to_microns [$core yMax]]
  set mx [expr {min(max(($x1 + $x2) / 2.0, $xl), $xh)}]
  set my [expr {min(max(($y1 + $y2) / 2.0, $yl), $yh)}]
  set best ""
  set best_length 0
  foreach point [list [list $mx [expr {$yl - $detour_gap}]] [list $mx [expr {$yh + $detour_gap}]] \
                   [list [expr {$xl - $detour_gap}] $my] [list [expr {$xh + $detour_gap}] $my]] {
    lassign $point px py
    if {$px < $cxl || $px > $cxh || $py < $cyl || $py > $cyh
        || ![l_path_clear $x1 $y1 $px $py $box] || ![l_path_clear $px $py $x2 $y2 $box]} {
      continue
    }
    set length [expr {abs($px - $x1) + abs($py - $y1) + abs($px - $x2) + abs($py - $y2)}]
    if {$best eq "" || $length < $best_length} {
      set best $point
      set best_length $length
    }
  }
  return $best
}

proc detour_buffers {round limit} {
  global detour_buffer
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}]
    }
  }
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} {
      continue
    }
    lassign [$net getITerms] first second
    if {[$first isOutputSignal]} {
      set driver $first
      set load $second
    } else {
      set driver $second
      set load $first
    }
    if {![$driver isOutputSignal] || [[[$driver getInst] getMaster] isBlock]
        || [[[$load getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$driver getAvgXY] found x1 y1
    lassign [$load getAvgXY] found x2 y2
    set x1 [ord::dbu_to_microns $x1]
    set y1 [ord::dbu_to_microns $y1]
    set x2 [ord::dbu_to_microns $x2]
    set y2 [ord::dbu_to_microns $y2]
    foreach box $boxes {
      if {![segment_crosses $x1 $y1 $x2 $y2 $box]} {
        continue
      }
      set slew [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
      if {$slew <= $limit} {
        break
      }
      set point [detour_point $x1 $y1 $x2 $y2 $box]
      if {$point eq ""} {
        break
      }
      insert_buffer -buffer_cell $detour_buffer -net [$net getName] -location $point \
        -buffer_name detour_${round}_[incr count]
      utl::report "[$net getName]: [format %.1f $slew] ps of slew, buffer at [format {%.1f %.1f} {*}$point]"
      break
    }
  }
  return $count
}

set detour_limit [expr {0.9 * 320}]
