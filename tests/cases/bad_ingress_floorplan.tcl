# ============================================================================
# bad_ingress_floorplan.tcl : deliberately damaged ingress floorplan
# ============================================================================

# A deliberately bad case for scripts/check_floorplan.tcl. It reads the
# placed ingress, breaks one rule of each kind and writes the copy to
# BAD_ODB. The check must then report FAIL on every item listed in
# tests/cases/bad_ingress_floorplan.expected.

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Cluster pin moved to the north edge, on M4
set bterm [$block findBTerm "clu_in_valid\[0\]"]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set width [ord::microns_to_dbu 0.024]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[$db getTech] findLayer M4] $x [expr {[$die yMax] - $width}] [expr {$x + $width}] [$die yMax]
$bpin setPlacementStatus PLACED

# Macro of the west column turned to face the die edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [$inst getOrient] eq "MY"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    break
  }
}

# Plain flop beside the chains, and one chain cut open
set plain [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] bad_plain_flop]
$plain setLocation [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]
$plain setPlacementStatus PLACED
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# Signals allowed up to M7
$block setMaxRoutingLayer 7

write_db $::env(BAD_ODB)
