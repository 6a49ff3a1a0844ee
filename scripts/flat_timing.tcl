# ============================================================================
# flat_timing.tcl : flat timing and clock tree of one corner
# ============================================================================

# Run by scripts/flat_timing.sh, which sets FLAT_CORNER and FLAT_OUT and
# names each level's netlist and SPEF in FLAT_NETLIST_ and FLAT_SPEF_.

set corner  $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

# Limits at the slow corner (ps)
set insertion_limit  600
set skew_limit       100
set budget_tolerance 25
set budgets          {xbar_ingress 250 xbar_switch 250}
set copies           {xbar_ingress 4 xbar_switch 1}

# Summary lines go to the log and to summary.txt.
set failed  0
set summary [open $out_dir/summary.txt w]

proc line {text} {
  global summary
  puts $text
  puts $summary $text
  flush $summary
}

proc item {name text verdict} {
  global failed
  if {$verdict ne "PASS"} {
    set verdict FAIL
    incr failed
  }
  line [format "%-26s %s %s" "$name:" $text $verdict]
}

proc note {name text} {
  line [format "%-26s %s" "$name:" $text]
}

proc finish {} {
  global corner failed summary
  line "Corner $corner: $failed failed"
  close $summary
  exit [expr {$failed ? 1 : 0}]
}

# A section that stops with an error fails as its item.
proc section {name body} {
  if {[catch {uplevel 1 $body} message]} {
    item $name "error: [lindex [split $message \n] 0]" FAIL
    return 0
  }
  return 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set process      [dict get {slow SS fast FF} $corner]
set lib_dir      $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set regfile_lib  $lib_dir/fakeregfile_128x64.lib
set sdc_file     constraints/cobia_xbar.sdc

set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                            SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
  }
}
lappend libraries $regfile_lib

set missing [lmap file $libraries {expr {[file readable $file] ? [continue] : $file}}]
item "Libraries $corner" [string trim "[llength $libraries] files, [llength $missing] missing [lrange $missing 0 1]"] \
  [expr {[llength $missing] ? "FAIL" : "PASS"}]
item "Constraints" $sdc_file [expr {[file readable $sdc_file] ? "PASS" : "FAIL"}]
set stop [expr {[llength $missing] || ![file readable $sdc_file]}]

# Design name in the header of a SPEF file
proc spef_design {file} {
  set channel [open $file]
  set design ""
  for {set count 0} {$count < 20 && [gets $channel line] >= 0} {incr count} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design]} {
      break
    }
  }
  close $channel
  return $design
}

# Before every level is extracted, FLAT_DEV lets the run go on without the
# missing SPEF files. Their items still fail.
set dev_mode [expr {[info exists ::env(FLAT_DEV)] && $::env(FLAT_DEV) ni {"" 0}}]
foreach level {xbar_ingress xbar_switch cobia_xbar} {
  foreach kind {NETLIST SPEF} {
    set file [expr {[info exists ::env(FLAT_${kind}_$level)] ? $::env(FLAT_${kind}_$level) : ""}]
    set name [expr {$kind eq "NETLIST" ? "Netlist" : "SPEF"}]
    if {$file eq "" || ![file readable $file]} {
      item "$name $level" "missing [expr {$file eq "" ? "(none given)" : $file}]" FAIL
      set file ""
      if {$kind eq "NETLIST" || !$dev_mode} {
        set stop 1
      }
    } elseif {$kind eq "SPEF" && [spef_design $file] ne $level} {
      item "$name $level" "$file is the SPEF of '[spef_design $file]'" FAIL
      set stop 1
    } elseif {$kind eq "SPEF" && $level_files(NETLIST,$level) ne ""
              && [file mtime $file] < [file mtime $level_files(NETLIST,$level)]} {
      item "$name $level" "$file is older than its netlist" FAIL
      set stop 1
    } else {
      item "$name $level" $file PASS
    }
    set level_files($kind,$level) $file
  }
}
if {$stop} {
  finish
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The cell views of one corner and the register file's only view. The
# partitions' own Liberty abstracts are never read here.
foreach file $libraries {
  read_liberty $file
}

foreach level {xbar_ingress xbar_switch cobia_xbar} {
  read_verilog $level_files(NETLIST,$level)
}

# Fill and tap cells have no timing view and become black boxes. Any other
# black box means a module or cell is missing.
sta::redirect_string_begin
set linked [expr {![catch {link_design cobia_xbar} link_error]}]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {!$linked} {
  puts $link_error
}
set black_boxes {}
foreach {-> module} [regexp -all -inline {module (\S+) not found} $link_log] {
  if {![regexp {^(FILLER|TAPCELL|DECAP)} $module]} {
    lappend black_boxes $module
  }
}
item "Link" [string trim "[llength $black_boxes] black boxes besides fill and tap cells [lrange $black_boxes 0 3]"] \
  [expr {$linked && ![llength $black_boxes] ? "PASS" : "FAIL"}]
if {!$linked} {
  finish
}

# Partition copies, found by their module
set partition_copies {}
foreach partition [dict keys $copies] {
  set names [lsort [lmap cell [get_cells -quiet -filter "ref_name == $partition"] {get_full_name $cell}]]
  set empty [lmap name $names {
    expr {[llength [get_cells -quiet $name/*]] ? [continue] : $name}
  }]
  item "Copies $partition" "[llength $names] found [join $names { }]" \
    [expr {[llength $names] == [dict get $copies $partition] && ![llength $empty] ? "PASS" : "FAIL"}]
  foreach name $names {
    dict set partition_copies $name $partition
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Every copy of a partition takes that partition's one SPEF.
set spef_read 1
if {$level_files(SPEF,cobia_xbar) ne ""} {
  set spef_read [expr {[read_spef $level_files(SPEF,cobia_xbar)] && $spef_read}]
}
dict for {name partition} $partition_copies {
  if {$level_files(SPEF,$partition) ne ""} {
    set spef_read [expr {[read_spef -path $name $level_files(SPEF,$partition)] && $spef_read}]
  }
}

# Drivers without parasitics, sorted by the copy they sit in. A register
# file output that the design leaves open drives no load and is not counted.
proc loaded {pin} {
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  set found [$edges has_next]
  $edges finish
  return $found
}

section "Parasitics" {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]

  set counts [dict create]
  foreach owner [concat cobia_xbar [dict keys $partition_copies]] {
    dict set counts $owner {0 0}
  }
  set kind -1
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set kind 0
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set kind 1
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $kind >= 0} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "unknown driver $name in the annotation report"
      }
      if {![loaded $pin]} {
        continue
      }
      set owner cobia_xbar
      if {[regexp {^([^/]+)/} $name -> top_instance] && [dict exists $partition_copies $top_instance]} {
        set owner $top_instance
      }
      dict set counts $owner [lreplace [dict get $counts $owner] $kind $kind \
        [expr {[lindex [dict get $counts $owner] $kind] + 1}]]
    } elseif {[string trim $line] ne ""} {
      error "unparsed line '$line'"
    }
  }
  if {$kind < 0} {
    error "no annotation report"
  }

  dict for {owner pair} $counts {
    lassign $pair unannotated partial
    item "Parasitics $owner" "$unannotated unannotated, $partial partly annotated drivers" \
      [expr {$spef_read && $unannotated == 0 && $partial == 0 ? "PASS" : "FAIL"}]
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file

# The port budgets are taken at the register nearest the clock's mean
# arrival (at_mean_arrival of the sign-off's SDC procedures). Here every
# register of the hierarchy counts, the partitions' included, so the pin can
# differ from the one that the top's own sign-off picks.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  note "Budget reference" "[string map {, { }} $key]"
}

# The ring node's crossings between ring_clk and clk are bounded in each
# partition's own constraints, which the top's do not repeat. The same
# exceptions are applied here to every copy, with the partitions' patterns.
set request_sync [get_pins -hierarchical *u_request_sync*stage1*/D]
set staging      [get_pins -hierarchical {*u_link*stage_*/CLK *u_link*staged_*/CLK}]
set ring_syncs   [get_pins -hierarchical {*u_acknowledge_sync*stage1*/D *u_loaded_sync*stage1*/D}]
set snapshot     [get_pins -hierarchical {*u_counters*core_snapshot_q*/CLK *u_counters*core_loaded_q*/CLK}]
foreach {name pins} [list request_sync $request_sync staging $staging ring_syncs $ring_syncs snapshot $snapshot] {
  item "Crossing $name" "[llength $pins] pins" [expr {[llength $pins] ? "PASS" : "FAIL"}]
}
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $request_sync
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync
set_max_delay 1000 -ignore_clock_latency -from $staging -to [get_clocks clk]
set_false_path -hold -from $staging -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $ring_syncs
set_false_path -hold -from [get_clocks clk] -to $ring_syncs
set_max_delay 1000 -ignore_clock_latency -from $snapshot -to [get_clocks ring_clk]
set_false_path -hold -from $snapshot -to [get_clocks ring_clk]

# A damaged case for the check's own test
if {[info exists ::env(FLAT_DAMAGE)] && $::env(FLAT_DAMAGE) ne ""} {
  puts "Sourcing $::env(FLAT_DAMAGE)"
  source $::env(FLAT_DAMAGE)
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

# A worst slack beyond a microsecond means that no path was timed.
foreach {side check} {max setup min hold} {
  section "[string totitle $check] $corner" {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set violations [sta::endpoint_violation_count $side]
    report_checks -path_delay $side -group_path_count 50 -fields {slew capacitance fanout} \
      -digits 1 > $out_dir/${check}_paths.txt
    if {[file size $out_dir/${check}_paths.txt] == 0} {
      error "empty path report"
    }
    if {abs($worst) > 1e6} {
      error "no timed path"
    }
    item "[string totitle $check] $corner" [format "WNS %.1f ps, TNS %.1f ps, %d violating endpoints" \
      $worst $total $violations] [expr {$worst >= 0 ? "PASS" : "FAIL"}]
  }
}

if {$corner ne "slow"} {
  finish
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Sinks are the flop clock pins and both clock pins of every register file,
# whose write clock is not a register pin to the timer.
set sinks [all_registers -edge_triggered -clock_pins]
foreach macro [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
  lappend sinks {*}[get_pins -of_objects $macro -filter "is_clock"]
}
set sinks [lsort -unique $sinks]

# Early and late rising arrival at a pin, for each clock, counted from that
# clock's edge at its port (ps). A sink reached through an inversion counts
# from the falling edge.
proc arrivals {pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  set found [dict create]
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f \S+:\S+$} $line -> clock edge early late]} {
      error "unparsed arrival '$line' at [get_full_name $pin]"
    }
    if {$early eq "---"} {
      continue
    }
    set offset [sta::time_sta_ui [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]]
    set early [expr {$early - $offset}]
    set late [expr {$late - $offset}]
    if {[dict exists $found $clock]} {
      lassign [dict get $found $clock] other_early other_late
      set early [expr {min($early, $other_early)}]
      set late [expr {max($late, $other_late)}]
    }
    dict set found $clock [list $early $late]
  }
  return $found
}

# Owner of a sink: a partition copy or the top
proc owner {name} {
  global partition_copies
  if {[regexp {^([^/]+)/} $name -> top_instance] && [dict exists $partition_copies $top_instance]} {
    return $top_instance
  }
  return cobia_xbar
}

# Skew and budgets take the midpoint of early and late, which is the arrival
# without the OCV derates. The insertion limit is held against the late one.
set arrival_ok [section "Clock sinks" {
  set table [open $out_dir/clock_arrivals.txt w]
  puts $table [format "%-10s %9s %9s  %s" clock early late sink]
  set late_by_clock [dict create]
  set middle_by_owner [dict create]
  set unclocked 0
  foreach pin $sinks {
    set name [get_full_name $pin]
    set found [arrivals $pin]
    if {![dict size $found]} {
      incr unclocked
    }
    dict for {clock pair} $found {
      lassign $pair early late
      puts $table [format "%-10s %9.1f %9.1f  %s" $clock $early $late $name]
      dict lappend late_by_clock $clock [list $late $name]
      dict lappend middle_by_owner "$clock [owner $name]" [list [expr {($early + $late) / 2}] $name]
    }
  }
  close $table
  item "Clock sinks" "[llength $sinks] pins, $unclocked without a clock" \
    [expr {$unclocked ? "FAIL" : "PASS"}]
}]

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

foreach clock {clk ring_clk} {
  section "Insertion $clock" {
    if {!$arrival_ok || ![dict exists $late_by_clock $clock]} {
      error "no sink of $clock"
    }
    set entries [dict get $late_by_clock $clock]
    lassign [lindex [lsort -real -decreasing -index 0 $entries] 0] worst name
    set over [llength [lmap entry $entries {
      expr {[lindex $entry 0] > $insertion_limit ? 1 : [continue]}
    }]]
    item "Insertion $clock" [format "%.1f ps late at %s, %d of %d sinks over %d ps" \
      $worst $name $over [llength $entries] $insertion_limit] [expr {$over ? "FAIL" : "PASS"}]
  }
}

# ----------------------------------------------------------------------------
# Skew
# ----------------------------------------------------------------------------

# Least and greatest entry of a list of {time name}
proc range {entries} {
  set sorted [lsort -real -index 0 $entries]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

foreach clock {clk ring_clk} {
  section "Skew $clock" {
    if {!$arrival_ok || ![dict exists $late_by_clock $clock]} {
      error "no sink of $clock"
    }
    set all {}
    foreach owner [concat cobia_xbar [lsort [dict keys $partition_copies]]] {
      if {![dict exists $middle_by_owner "$clock $owner"]} {
        error "no $clock sink in $owner"
      }
      set entries [dict get $middle_by_owner "$clock $owner"]
      lappend all {*}$entries
      lassign [range $entries] least greatest
      note "Range $clock $owner" [format "%.1f to %.1f ps, %d sinks" \
        [lindex $least 0] [lindex $greatest 0] [llength $entries]]
    }
    lassign [range $all] least greatest
    set skew [expr {[lindex $greatest 0] - [lindex $least 0]}]
    item "Skew $clock" [format "%.1f ps from %s to %s, limit %d ps" $skew \
      [lindex $least 1] [lindex $greatest 1] $skew_limit] [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  }
}

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------

# The earliest arrival at the cells that the copy's clk pin feeds stands for
# the arrival at the pin, which has no timing node of its own. It leaves out
# the short wire between the pin and those cells.
proc pin_arrival {copy} {
  set times {}
  foreach pin [get_pins -of_objects [get_nets $copy/clk]] {
    if {[$pin is_hierarchical] || ![$pin is_load]} {
      continue
    }
    set found [arrivals $pin]
    if {[dict exists $found clk]} {
      lassign [dict get $found clk] early late
      lappend times [expr {($early + $late) / 2}]
    }
  }
  if {![llength $times]} {
    error "clk reaches no cell on the clk net of $copy"
  }
  return [tcl::mathfunc::min {*}$times]
}

dict for {copy partition} $partition_copies {
  section "Budget $copy" {
    if {!$arrival_ok || ![dict exists $middle_by_owner "clk $copy"]} {
      error "no clk sink in $copy"
    }
    set entries [dict get $middle_by_owner "clk $copy"]
    set times [lmap entry $entries {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set at_pin [pin_arrival $copy]
    set inside [expr {$mean - $at_pin}]
    set budget [dict get $budgets $partition]
    item "Budget $copy" [format "%.1f ps from the pin at %.1f ps, budget %d +- %d ps, spread %.1f ps" \
      $inside $at_pin $budget $budget_tolerance $spread] \
      [expr {abs($inside - $budget) <= $budget_tolerance ? "PASS" : "FAIL"}]
  }
}

finish
