# ============================================================================
# design_checks.tcl : cell mix, hold buffers, utilization and channels
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set slvt_limit            32.0
set hold_limit            10.0
set utilization_target    50.0
set utilization_tolerance  1.0
set channel_limit         12.0
set partitions            {xbar_ingress xbar_switch}
set sram_master           fakeregfile_128x64

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

set passed 0
set failed 0

proc result {item ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $text"
  } else {
    incr failed
    puts "FAIL $item: $text"
  }
}

proc unmeasured {item reason} {
  result $item 0 "cannot be measured, $reason"
}

proc note {item text} {
  puts "INFO $item: $text"
}

proc finish {} {
  global level passed failed
  puts "design_checks $level: $passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

proc percent {part whole} {
  return [format %.1f%% [expr {100.0 * $part / $whole}]]
}

proc area {value} {
  return [format %.1f $value]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc setting {name} {
  if {[info exists ::env($name)]} {
    return [string trim $::env($name)]
  }
  return ""
}

set level            [setting CHECK_LEVEL]
set odb_path         [setting CHECK_ODB]
set floorplan_path   [setting CHECK_FLOORPLAN_ODB]
set partition_paths  [setting CHECK_PARTITION_ODBS]
set flow_home        [setting FLOW_HOME]

if {$level ni [concat $partitions cobia_xbar]} {
  set level "(no level)"
  unmeasured inputs "CHECK_LEVEL must be one of $partitions cobia_xbar"
  finish
}
puts "design_checks $level: $odb_path"
foreach {name value} [list CHECK_ODB $odb_path FLOW_HOME $flow_home] {
  if {$value eq ""} {
    unmeasured inputs "$name is not set"
    finish
  }
}
if {[llength $partition_paths] % 2} {
  unmeasured inputs "CHECK_PARTITION_ODBS must pair each partition with a database"
  finish
}
if {![file isfile $odb_path]} {
  unmeasured inputs "no database $odb_path"
  finish
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

# Loaded as the flow stages load theirs. The database carries its own copy of
# every master and these replace the LEF views, so a partition outline at the
# top is the one that the top was built with, whatever its LEF says now.
set platform_dir $flow_home/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
if {$level eq "cobia_xbar"} {
  foreach {partition path} $partition_paths {
    read_lef [file dirname $path]/$partition.lef
  }
}
read_db $odb_path
set block [ord::get_db_block]

if {[$block getName] ne $level} {
  unmeasured inputs "$odb_path holds [$block getName], not $level"
  finish
}

# Partition and floorplan databases are read into databases of their own, so
# that the level under check stays the one that ord sees.
proc load_other {item path name} {
  if {$path eq ""} {
    unmeasured $item "no database given for $name"
    return ""
  }
  if {![file isfile $path]} {
    unmeasured $item "no database $path"
    return ""
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    unmeasured $item "$path cannot be read ($message)"
    return ""
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    unmeasured $item "$path holds no design"
    return ""
  }
  set other [$chip getBlock]
  if {[$other getName] ne $name} {
    unmeasured $item "$path holds [$other getName], not $name"
    return ""
  }
  return $other
}

# ----------------------------------------------------------------------------
# Cell census
# ----------------------------------------------------------------------------

# Fillers, decaps and taps are physical only and are left out of every count.
# In this kit decaps are spacers, and taps also serve as end caps.
proc physical_only {master} {
  set type [$master getType]
  return [expr {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]
                || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

# repair_timing -hold names every buffer that it adds hold<N>.
proc census {block} {
  set per_micron [$block getDbUnitsPerMicron]
  set counts [dict create cells 0 slvt 0 cell_area 0.0 holds 0 hold_area 0.0 \
                macro_area 0.0 unknown {} blocks {}]

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $per_micron / $per_micron}]

    if {[$master isBlock]} {
      dict set counts macro_area [expr {[dict get $counts macro_area] + $size}]
      dict lappend counts blocks $name
    } elseif {[physical_only $master]} {
      continue
    } elseif {[string match CORE* [$master getType]]} {
      dict incr counts cells
      dict set counts cell_area [expr {[dict get $counts cell_area] + $size}]
      if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts slvt
      }
      if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        dict incr counts holds
        dict set counts hold_area [expr {[dict get $counts hold_area] + $size}]
      }
    } else {
      dict lappend counts unknown "$name ([$master getType])"
    }
  }
  dict set counts unknown [lsort -unique [dict get $counts unknown]]
  return $counts
}

# A census that cannot be trusted fails every item that would use it.
proc census_fault {counts} {
  if {[llength [dict get $counts unknown]]} {
    return "masters of no known class: [join [dict get $counts unknown] {, }]"
  }
  if {[dict get $counts cells] == 0} {
    return "no standard cells found"
  }
  return ""
}

proc core_area {block} {
  set per_micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / $per_micron / $per_micron}]
}

# ----------------------------------------------------------------------------
# Partition level
# ----------------------------------------------------------------------------

if {$level in $partitions} {
  set counts [census $block]
  set fault [census_fault $counts]

  # SLVT share
  if {$fault ne ""} {
    unmeasured slvt $fault
  } else {
    set cells [dict get $counts cells]
    set slvt [dict get $counts slvt]
    result slvt [expr {100.0 * $slvt <= $slvt_limit * $cells}] \
      "[percent $slvt $cells] of cells are SLVT ($slvt of $cells, limit $slvt_limit%)"
  }

  # Hold buffer area
  if {$fault ne ""} {
    unmeasured hold $fault
  } else {
    set cell_area [dict get $counts cell_area]
    set hold_area [dict get $counts hold_area]
    result hold [expr {100.0 * $hold_area <= $hold_limit * $cell_area}] \
      "[percent $hold_area $cell_area] of cell area in [dict get $counts holds] hold buffers\
       ([area $hold_area] of [area $cell_area] um2, limit $hold_limit%)"
  }

  # Utilization at the floorplan
  set floorplan [load_other utilization/floorplan $floorplan_path $level]
  if {$floorplan ne ""} {
    set sized [census $floorplan]
    set sized_fault [census_fault $sized]
    set core [core_area $floorplan]
    if {$sized_fault eq "" && $core <= 0} {
      set sized_fault "the floorplan has no core"
    }
    if {$sized_fault ne ""} {
      unmeasured utilization/floorplan $sized_fault
    } else {
      set used [expr {[dict get $sized cell_area] + [dict get $sized macro_area]}]
      set figure [expr {100.0 * $used / $core}]
      result utilization/floorplan \
        [expr {abs($figure - $utilization_target) <= $utilization_tolerance}] \
        "[format %.1f%% $figure] of the core ([area $used] of [area $core] um2,\
         target $utilization_target% within $utilization_tolerance point)"
    }
  }

  # The tree, repair and hold buffers grow the cell area after the outline is
  # fixed, so the routed figure is shown without a verdict.
  set core [core_area $block]
  if {$fault eq "" && $core <= 0} {
    set fault "the design has no core"
  }
  if {$fault ne ""} {
    unmeasured utilization/final $fault
  } else {
    set used [expr {[dict get $counts cell_area] + [dict get $counts macro_area]}]
    note utilization/final "[percent $used $core] of the core ([area $used] of [area $core] um2),\
      reported, not checked, because the clock tree and repair add cells"
  }

  finish
}

# ----------------------------------------------------------------------------
# Top level, cells
# ----------------------------------------------------------------------------

note utilization "a target of the partitions, checked in their own runs"

set own [census $block]
set own_fault [census_fault $own]
foreach name [lsort -unique [dict get $own blocks]] {
  if {$name ni $partitions && $name ne $sram_master && $own_fault eq ""} {
    set own_fault "block $name is not a partition"
  }
}

# Copies and outline of each partition, as the top places them
set per_micron [$block getDbUnitsPerMicron]
set copies [dict create]
set outlines [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $partitions} {
    dict incr copies [$master getName]
    dict set outlines [$master getName] [list [$master getWidth] [$master getHeight]]
  }
}

# Each partition database must be the one whose abstract the top was built
# with, or the whole-design figures would add up two different builds.
set partition_counts [dict create]
foreach partition $partitions {
  if {![dict exists $copies $partition]} {
    unmeasured abstract/$partition "the top holds no copy of $partition"
    continue
  }
  set path ""
  if {[dict exists $partition_paths $partition]} {
    set path [dict get $partition_paths $partition]
  }
  set other [load_other abstract/$partition $path $partition]
  if {$other eq ""} {
    continue
  }

  set other_micron [$other getDbUnitsPerMicron]
  set die [$other getDieArea]
  lassign [dict get $outlines $partition] width height
  set die_size [format "%.3f x %.3f" [expr {double([$die dx]) / $other_micron}] \
                  [expr {double([$die dy]) / $other_micron}]]
  set top_size [format "%.3f x %.3f" [expr {double($width) / $per_micron}] \
                  [expr {double($height) / $per_micron}]]
  result abstract/$partition [expr {$die_size eq $top_size}] \
    "database die $die_size um, the top's copy $top_size um ($path)"

  set counts [census $other]
  set fault [census_fault $counts]
  if {$fault ne ""} {
    unmeasured abstract/$partition $fault
    continue
  }
  dict set partition_counts $partition $counts
}

# The top's own cells, one copy of each partition and the whole design, in
# which a partition counts once for every copy placed.
proc share_lines {item part whole limit unit figure} {
  global own own_fault partition_counts copies partitions

  if {$own_fault ne ""} {
    unmeasured $item/own $own_fault
  } else {
    set top_part [dict get $own $part]
    set top_whole [dict get $own $whole]
    result $item/own [expr {100.0 * $top_part <= $limit * $top_whole}] \
      "[percent $top_part $top_whole] of the top's own $unit, partitions left out\
       ([format $figure $top_part] of [format $figure $top_whole], limit $limit%)"
  }

  set design_part 0.0
  set design_whole 0.0
  set terms {}
  foreach partition $partitions {
    if {![dict exists $partition_counts $partition]} {
      continue
    }
    set counts [dict get $partition_counts $partition]
    set count [dict get $copies $partition]
    set copy_part [dict get $counts $part]
    set copy_whole [dict get $counts $whole]
    result $item/$partition [expr {100.0 * $copy_part <= $limit * $copy_whole}] \
      "[percent $copy_part $copy_whole] of one copy's $unit\
       ([format $figure $copy_part] of [format $figure $copy_whole], limit $limit%)"
    set design_part [expr {$design_part + $count * $copy_part}]
    set design_whole [expr {$design_whole + $count * $copy_whole}]
    lappend terms "$count x $partition"
  }

  if {$own_fault ne "" || [dict size $partition_counts] != [llength $partitions]} {
    unmeasured $item/design "the top or a partition could not be counted"
    return
  }
  set design_part [expr {$design_part + [dict get $own $part]}]
  set design_whole [expr {$design_whole + [dict get $own $whole]}]
  result $item/design [expr {100.0 * $design_part <= $limit * $design_whole}] \
    "[percent $design_part $design_whole] of all $unit, the top's own and [join $terms { and }]\
     ([format $figure $design_part] of [format $figure $design_whole], limit $limit%)"
}

share_lines slvt slvt cells $slvt_limit "cells are SLVT" %.0f
share_lines hold hold_area cell_area $hold_limit "cell area is in hold buffers" "%.1f um2"

# ----------------------------------------------------------------------------
# Top level, channels
# ----------------------------------------------------------------------------

# Length of the span from low to high that no shadow covers
proc uncovered {low high shadows} {
  set free 0
  set reach $low
  foreach shadow [lsort -integer -index 0 $shadows] {
    lassign $shadow start end
    if {$start > $reach} {
      incr free [expr {min($start, $high) - $reach}]
    }
    set reach [expr {max($reach, $end)}]
    if {$reach >= $high} {
      break
    }
  }
  if {$reach < $high} {
    incr free [expr {$high - $reach}]
  }
  return $free
}

proc microns {value} {
  global per_micron
  return [format %.3f [expr {double($value) / $per_micron}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partitions} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    unmeasured channels "[$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  lappend placed [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set placed [lsort -index 0 $placed]
if {[llength $placed] < 2} {
  unmeasured channels "fewer than two placed partitions"
}

# Two partitions face each other where their extents overlap in x or in y and
# no third partition stands between them along the overlap. The gap there is
# a channel. Pairs that overlap in neither direction meet only at a corner,
# and the space around that corner is top region.
set limit_dbu [expr {round($channel_limit * $per_micron)}]
for {set first 0} {$first < [llength $placed]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $placed]} {incr second} {
    lassign [lindex $placed $first] name_a ax0 ay0 ax1 ay1
    lassign [lindex $placed $second] name_b bx0 by0 bx1 by1
    set pair $name_a-$name_b
    set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]

    if {$overlap_x > 0 && $overlap_y > 0} {
      result channel/$pair 0 "the partitions overlap"
      continue
    }
    if {$overlap_x <= 0 && $overlap_y <= 0} {
      note top-region/$pair "corner to corner, [microns [expr {-$overlap_x}]] um apart in x\
        and [microns [expr {-$overlap_y}]] um in y, top region and not a channel"
      continue
    }

    # Gap and facing span, with x and y swapped for a pair side by side. The
    # list across holds the indices of a box along the span, then across it.
    if {$overlap_x > 0} {
      set gap [expr {-$overlap_y}]
      set gap_low [expr {min($ay1, $by1)}]
      set span [list [expr {max($ax0, $bx0)}] [expr {min($ax1, $bx1)}]]
      set across {1 3 2 4}
    } else {
      set gap [expr {-$overlap_x}]
      set gap_low [expr {min($ax1, $bx1)}]
      set span [list [expr {max($ay0, $by0)}] [expr {min($ay1, $by1)}]]
      set across {2 4 1 3}
    }
    set gap_high [expr {$gap_low + $gap}]
    lassign $span span_low span_high

    set shadows {}
    set between {}
    foreach third $placed {
      set name_c [lindex $third 0]
      if {$name_c in [list $name_a $name_b]} {
        continue
      }
      lassign [lmap index $across {lindex $third $index}] along_low along_high gap0 gap1
      if {$gap0 < $gap_high && $gap1 > $gap_low && $along_low < $span_high && $along_high > $span_low} {
        lappend shadows [list [expr {max($along_low, $span_low)}] [expr {min($along_high, $span_high)}]]
        lappend between $name_c
      }
    }
    set facing [uncovered $span_low $span_high $shadows]
    if {$facing == 0} {
      set verb [expr {[llength $between] > 1 ? "stand" : "stands"}]
      note apart/$pair "not neighbours, [join $between { and }] $verb between them"
      continue
    }
    result channel/$pair [expr {$gap <= $limit_dbu}] \
      "[microns $gap] um wide over [microns $facing] um of facing edge (limit $channel_limit um)"
  }
}

finish
