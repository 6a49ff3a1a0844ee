# ==============================================================================
# report.tcl : stage summary and layout picture
# ==============================================================================

# ------------------------------------------------------------------------------
# Cell statistics
# ------------------------------------------------------------------------------

proc cell_statistics {} {
  set block [ord::get_db_block]
  set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 \
    taps 0 macros 0 LVT 0 RVT 0 SLVT 0]
  set cell_area 0.0
  set macro_area 0.0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] \
                      * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      set cell_area [expr {$cell_area + $area}]
      continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    switch -glob $name {
      SDFH*   { dict incr counts scan_flops; dict incr counts flops }
      DFF*    { dict incr counts flops }
      ICG*    { dict incr counts clock_gates }
      BUF*    { dict incr counts buffers }
    }
    switch -glob $name {
      *_ASAP7_75t_SL { dict incr counts SLVT }
      *_ASAP7_75t_L  { dict incr counts LVT }
      *_ASAP7_75t_R  { dict incr counts RVT }
    }
  }

  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set die [$block getDieArea]
  dict set counts cell_area $cell_area
  dict set counts macro_area $macro_area
  dict set counts core_area $core_area
  dict set counts utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  dict set counts die [format "%.3f x %.3f" [ord::dbu_to_microns [$die dx]] \
    [ord::dbu_to_microns [$die dy]]]
  return $counts
}

# ------------------------------------------------------------------------------
# Stage report
# ------------------------------------------------------------------------------

proc stage_report {stage {paths 0}} {
  global flow_build flow_level

  set statistics [cell_statistics]
  set cells [dict get $statistics cells]
  set file_name $flow_build/reports/$stage.txt
  set report [open $file_name w]
  puts $report "$flow_level $stage"
  puts $report ""
  puts $report [format "%-22s %s um" die [dict get $statistics die]]
  puts $report [format "%-22s %.1f um2" "core area" [dict get $statistics core_area]]
  puts $report [format "%-22s %.1f um2" "cell area" [dict get $statistics cell_area]]
  puts $report [format "%-22s %.1f um2" "macro area" [dict get $statistics macro_area]]
  puts $report [format "%-22s %.1f %%" utilization [dict get $statistics utilization]]
  foreach key {cells flops scan_flops clock_gates buffers taps macros} {
    puts $report [format "%-22s %d" [string map {_ " "} $key] [dict get $statistics $key]]
  }
  foreach vt {LVT RVT SLVT} {
    set count [dict get $statistics $vt]
    set share [expr {$cells ? 100.0 * $count / $cells : 0.0}]
    puts $report [format "%-22s %d (%.1f %%)" "$vt cells" $count $share]
  }
  close $report

  if {$paths > 0} {
    set timing_file $flow_build/reports/${stage}_timing.txt
    report_worst_slack -max -digits 1 > $timing_file
    report_tns -digits 1 >> $timing_file
    report_checks -path_delay max -group_path_count $paths -corner slow \
      -fields {slew cap fanout} -digits 1 >> $timing_file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_file
    set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
    set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
    set report [open $file_name a]
    puts $report [format "%-22s %.1f ps" "setup WNS (slow)" $wns]
    puts $report [format "%-22s %.1f ps" "setup TNS (slow)" $tns]
    close $report
  }

  set summary [open $file_name]
  puts [read $summary]
  close $summary

  # The supply nets would cover the cells in the picture.
  save_image -resolution [layout_resolution] -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $flow_build/reports/$stage.png
}

# Cells vanish from the picture above about 0.2 um a pixel, so a partition is
# drawn at that scale. The top is drawn 800 pixels across, where the
# partitions and strips show.
proc layout_resolution {} {
  global flow_level
  set die [[ord::get_db_block] getDieArea]
  if {$flow_level eq "cobia_xbar"} {
    return [expr {[ord::dbu_to_microns [$die dx]] / 800.0}]
  }
  return 0.2
}

# ------------------------------------------------------------------------------
# Clock insertion
# ------------------------------------------------------------------------------

# The register file LEF gives its clock pins the signal type of data pins,
# so macro clock pins are known by name (wclk, rclk, and clk or ring_clk of a
# partition at the top).
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[regexp {clk$} [[$iterm getMTerm] getName]]} {
        lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Rising arrival of one clock at every register and macro clock pin at one
# corner, in ps, midway between the early and late paths.
proc clock_arrivals {clock corner} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [concat [sta::all_registers -clock_pins] [macro_clock_pins]] {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $found $clock $corner]} {
      dict set arrivals [sta::get_full_name $pin] [expr {1e12 * [dict get $found $clock $corner]}]
    }
  }
  return [lmap {pin time} $arrivals {list $pin $time}]
}

# Mean, least and greatest arrival, in ps
proc insertion_summary {arrivals} {
  set times {}
  foreach entry $arrivals {
    lappend times [lindex $entry 1]
  }
  if {![llength $times]} {
    return {0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

proc clock_report {stage} {
  global flow_build
  set report [open $flow_build/reports/${stage}_clock.txt w]
  puts $report [format "%-10s %-6s %8s %8s %8s %8s %6s" clock corner mean least greatest spread sinks]
  foreach clock {clk ring_clk} {
    foreach corner {slow fast} {
      lassign [insertion_summary [clock_arrivals $clock $corner]] mean least greatest count
      puts $report [format "%-10s %-6s %8.1f %8.1f %8.1f %8.1f %6d" $clock $corner \
        $mean $least $greatest [expr {$greatest - $least}] $count]
    }
  }
  puts $report ""
  foreach pin [macro_clock_pins] {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $found clk slow]} {
      puts $report [format "%-70s %8.1f" [sta::get_full_name $pin] [expr {1e12 * [dict get $found clk slow]}]]
    }
  }
  close $report
  set report [open $flow_build/reports/${stage}_clock.txt]
  puts [read $report]
  close $report
}

# Setup and hold at both corners, appended to the stage summary
proc slack_report {stage} {
  global flow_build
  set report [open $flow_build/reports/$stage.txt a]
  foreach corner {slow fast} {
    foreach {side name} {max setup min hold} {
      set worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
      set total [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]}]
      puts $report [format "%-22s %.1f ps, TNS %.1f ps" "$name WNS ($corner)" $worst $total]
    }
  }
  close $report
}
