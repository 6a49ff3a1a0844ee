# ============================================================================
# bad_top_floorplan.tcl : deliberately damaged top floorplan
# ============================================================================

# A deliberately bad case for scripts/check_floorplan.tcl. It reads the
# placed top, breaks one rule of each kind that only the top has and writes
# the copy to BAD_ODB. The check must then report FAIL on every item listed
# in tests/cases/bad_top_floorplan.expected.

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set die [$block getDieArea]

# Slice pin moved to the south edge
set bterm [$block findBTerm "slc_out_valid\[0\]"]
set layer M5
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [[$box getTechLayer] getName]
  }
  odb::dbBPin_destroy $bpin
}
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set width [ord::microns_to_dbu 0.024]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [$tech findLayer $layer] $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $width}]
$bpin setPlacementStatus PLACED

# Keep-out opened to cells and to M3, and a buffer placed in it
set keepout_x [expr {[$die xMin] + ([$die xMax] - [$die xMin]) / 20}]
set keepout_y [expr {[$die yMax] - ([$die yMax] - [$die yMin]) / 8}]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
    odb::dbObstruction_destroy $obstruction
  }
}
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] bad_keepout_buffer]
$buffer setLocation $keepout_x $keepout_y
$buffer setPlacementStatus PLACED

# Signals allowed up to M8
$block setMaxRoutingLayer 8

write_db $::env(BAD_ODB)
