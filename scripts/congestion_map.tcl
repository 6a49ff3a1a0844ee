# ============================================================================
# congestion_map.tcl : global-route usage by gcell, from the guides
# ============================================================================

# Run by openroad with MAP_ODB (a database with global-route guides) and
# MAP_CSV set. Each gcell gets the share of its horizontal and of its
# vertical tracks on M2 to MAP_TOP_LAYER that the guides cover, one guide a
# track, and the larger of the two is written. Gcells under a hardened
# partition are written as -1.

read_db $::env(MAP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_layer $::env(MAP_TOP_LAYER)

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "the database has no gcell grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set columns [llength $xs]
set rows [llength $ys]
set gcell_width [expr {[lindex $xs 1] - [lindex $xs 0]}]
set gcell_height [expr {[lindex $ys 1] - [lindex $ys 0]}]

# ----------------------------------------------------------------------------
# Tracks of one gcell
# ----------------------------------------------------------------------------

set routing {}
set capacity [dict create HORIZONTAL 0 VERTICAL 0]
set started 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq "M2"} {
    set started 1
  }
  if {!$started} {
    continue
  }
  set direction [$layer getDirection]
  set span [expr {$direction eq "HORIZONTAL" ? $gcell_height : $gcell_width}]
  dict incr capacity $direction [expr {$span / [$layer getPitch]}]
  dict set routing [$layer getName] $direction
  if {[$layer getName] eq $top_layer} {
    break
  }
}
if {[dict get $capacity HORIZONTAL] == 0 || [dict get $capacity VERTICAL] == 0} {
  error "no routing tracks found between M2 and $top_layer"
}

# ----------------------------------------------------------------------------
# Usage
# ----------------------------------------------------------------------------

proc cell_index {coordinate origin size count} {
  return [expr {min($count - 1, max(0, ($coordinate - $origin) / $size))}]
}

set usage [dict create]
set guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {![dict exists $routing $layer]} {
      continue
    }
    incr guides
    set direction [dict get $routing $layer]
    set box [$guide getBox]
    set first_column [cell_index [$box xMin] [lindex $xs 0] $gcell_width $columns]
    set last_column [cell_index [expr {[$box xMax] - 1}] [lindex $xs 0] $gcell_width $columns]
    set first_row [cell_index [$box yMin] [lindex $ys 0] $gcell_height $rows]
    set last_row [cell_index [expr {[$box yMax] - 1}] [lindex $ys 0] $gcell_height $rows]
    for {set row $first_row} {$row <= $last_row} {incr row} {
      for {set column $first_column} {$column <= $last_column} {incr column} {
        dict incr usage "$direction $row $column"
      }
    }
  }
}
if {$guides == 0} {
  error "the database has no global-route guides"
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

set blocked [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set first_column [cell_index [$box xMin] [lindex $xs 0] $gcell_width $columns]
  set last_column [cell_index [expr {[$box xMax] - 1}] [lindex $xs 0] $gcell_width $columns]
  set first_row [cell_index [$box yMin] [lindex $ys 0] $gcell_height $rows]
  set last_row [cell_index [expr {[$box yMax] - 1}] [lindex $ys 0] $gcell_height $rows]
  for {set row $first_row} {$row <= $last_row} {incr row} {
    for {set column $first_column} {$column <= $last_column} {incr column} {
      dict set blocked "$row $column" 1
    }
  }
}

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

set out [open $::env(MAP_CSV) w]
puts $out "# [$block getName]: $rows rows, $columns columns, gcell\
  [ord::dbu_to_microns $gcell_width] x [ord::dbu_to_microns $gcell_height] um,\
  $guides guides on M2 to $top_layer"
set worst 0.0
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line {}
  for {set column 0} {$column < $columns} {incr column} {
    if {[dict exists $blocked "$row $column"]} {
      lappend line -1
      continue
    }
    set share 0.0
    foreach direction {HORIZONTAL VERTICAL} {
      set used [expr {[dict exists $usage "$direction $row $column"] ? [dict get $usage "$direction $row $column"] : 0}]
      set share [expr {max($share, double($used) / [dict get $capacity $direction])}]
    }
    set worst [expr {max($worst, $share)}]
    lappend line [format %.3f $share]
  }
  puts $out [join $line ,]
}
close $out
puts [format "Congestion map: %d x %d gcells, worst share %.2f, written to %s" \
  $columns $rows $worst $::env(MAP_CSV)]
