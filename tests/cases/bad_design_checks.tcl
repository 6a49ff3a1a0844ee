# ============================================================================
# bad_design_checks.tcl : partition with too many SLVT and hold cells
# ============================================================================

# Reads the partition in GOOD_ODB and writes the damaged copy to BAD_ODB.
# scripts/design_checks.tcl must then fail every item listed in
# tests/cases/bad_design_checks.expected.

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set per_micron [$block getDbUnitsPerMicron]

proc logic_cell {master} {
  return [expr {[string match CORE* [$master getType]]
                && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}]
}

# Extra hold buffers
set cell_area 0
set last 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[logic_cell $master]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
    set last [expr {max($last, $number)}]
  }
}

# Unconnected buffers of a fifth of the cell area are added under hold
# names, which puts at least a sixth of the area in hold buffers.
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
set added 0
set core [$block getCoreArea]
while {$added * $buffer_area < 0.2 * $cell_area} {
  incr added
  set inst [odb::dbInst_create $block $buffer hold[expr {$last + $added}]]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "added $added hold buffers of [format %.1f [expr {$added * $buffer_area / $per_micron / $per_micron}]] um2\
  to [format %.1f [expr {$cell_area / $per_micron / $per_micron}]] um2 of cells"

# SLVT swap
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![logic_cell $master] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    continue
  }
  if {$index % 5 < 2} {
    if {![$inst swapMaster [$db findMaster ${stem}SL]]} {
      error "[$inst getName] cannot take ${stem}SL"
    }
    incr swapped
  }
  incr index
}
puts "swapped $swapped of $index cells without SLVT to SLVT"

write_db $::env(BAD_ODB)
