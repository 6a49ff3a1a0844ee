# ==============================================================================
# sizes.tcl : partition and die sizes from the synthesis area
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan budget (um)
# ------------------------------------------------------------------------------

set target_utilization 0.50
# The switch's core is sized at 45%. At 50% its global route converged
# before repair, but not again after the repair that its detailed route
# needs (run 008: about 1,000 new buffers, 100 rounds, with M5 straps every
# 2.7 or 4.05 um); at 47% the second route did not converge either, and at
# 45% it converged in 6 rounds. The ingress outline and the die are sized
# as if the switch stood at 50%, so only the north strip gives up the
# switch's extra height.
set switch_utilization 0.45
set die_aspect         1.5
set channel            12.0
set die_margin         5.4
set south_strip        5.4
set north_strip        20.0
set partition_margin   1.08
set switch_aspect      1.3

# Partition widths are whole multiples of the site (0.054) and of the M5 pitch
# (0.048), so that a mirrored ingress keeps its north and south pins on the
# top's M5 tracks. Heights are whole rows.
set width_grid  0.432
set height_grid 0.27

# ------------------------------------------------------------------------------
# Area needed by one partition
# ------------------------------------------------------------------------------

# Cell area comes from the synthesis report. Each flop grows by the difference
# between DFFHQNx1 and SDFHx1, and each macro counts with its LEF outline.
proc partition_core_area {partition utilization} {
  global build_dir sram_master

  set stat [open $build_dir/$partition/reports/synth_stat.txt]
  set text [read $stat]
  close $stat

  if {![regexp {Chip area for module '\\?[^']+': ([0-9.]+)} $text -> chip_area]} {
    error "no chip area in the synthesis report of $partition"
  }
  set flops 0
  set macros 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([0-9]+)\s+\S+\s+DFFHQN\S+} $line -> count]} {
      incr flops $count
    }
    if {[regexp "^\\s*(\[0-9\]+)\\s+\\S+\\s+$sram_master\\s*\$" $line -> count]} {
      incr macros $count
    }
  }

  set lib_area [get_property [lindex [get_lib_cells */$sram_master] 0] area]
  set flop_area [get_property [lindex [get_lib_cells */DFFHQNx1_ASAP7_75t_L] 0] area]
  set scan_area [get_property [lindex [get_lib_cells */SDFHx1_ASAP7_75t_L] 0] area]
  set master [[ord::get_db] findMaster $sram_master]
  set macro_area [expr {[ord::dbu_to_microns [$master getWidth]] \
                          * [ord::dbu_to_microns [$master getHeight]]}]

  set cell_area [expr {$chip_area - $macros * $lib_area + $flops * ($scan_area - $flop_area)}]
  set needed [expr {($cell_area + $macros * $macro_area) / $utilization}]
  utl::report "$partition: cells [format %.1f $cell_area] um2 with scan, $macros macros,\
    $flops flops, core [format %.1f $needed] um2 at $utilization"
  return $needed
}

proc snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}

# ------------------------------------------------------------------------------
# Partition outlines
# ------------------------------------------------------------------------------

# Four ingresses stand in a row along the south edge and the switch stands
# above the middle two. The crossbar's broadcast wires run east to west, so
# the switch is kept near square (switch_aspect, width over height) to give
# them horizontal tracks. The ingress width is found by bisection so that the
# die comes out at the aspect ratio, with the north strip at its budget and
# the switch at the target utilization.
proc switch_outline {switch_area} {
  global partition_margin width_grid height_grid switch_aspect
  set margin2 [expr {2 * $partition_margin}]
  set width [expr {$width_grid * ceil((sqrt($switch_area * $switch_aspect) + $margin2) / $width_grid)}]
  set height [snap [expr {$switch_area / ($width - $margin2) + $margin2}] $height_grid]
  return [list $width $height]
}

proc partition_sizes {} {
  global die_aspect channel die_margin south_strip north_strip partition_margin
  global width_grid height_grid target_utilization switch_utilization

  set ingress_area [partition_core_area xbar_ingress $target_utilization]
  set margin2 [expr {2 * $partition_margin}]

  # The die plan's switch, at the target utilization
  lassign [switch_outline [partition_core_area xbar_switch $target_utilization]] \
    plan_width switch_height
  # The switch as built
  lassign [switch_outline [partition_core_area xbar_switch $switch_utilization]] \
    switch_width built_height

  set low 30.0
  set high 200.0
  for {set step 0} {$step < 60} {incr step} {
    set width [expr {($low + $high) / 2}]
    set ingress_height [expr {$ingress_area / ($width - $margin2) + $margin2}]
    set die_width [expr {4 * $width + 3 * $channel + 2 * $die_margin}]
    set die_height [expr {$south_strip + $ingress_height + $channel + $switch_height + $north_strip}]
    if {$die_width > $die_aspect * $die_height} {
      set high $width
    } else {
      set low $width
    }
  }

  set ingress_width [snap $width $width_grid]
  set ingress_height [snap [expr {$ingress_area / ($ingress_width - $margin2) + $margin2}] $height_grid]

  return [dict create \
    xbar_ingress [list $ingress_width $ingress_height] \
    xbar_switch  [list $switch_width $built_height]]
}
