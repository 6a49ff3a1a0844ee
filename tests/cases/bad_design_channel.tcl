# ============================================================================
# bad_design_channel.tcl : top with a widened ingress channel
# ============================================================================

# Reads the top in GOOD_ODB, moves u_ingress_3 5 um east and writes the copy
# to BAD_ODB. scripts/design_checks.tcl must then fail every item listed in
# tests/cases/bad_design_channel.expected.

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set inst [$block findInst u_ingress_3]
if {$inst eq "NULL"} {
  error "no u_ingress_3 in $::env(GOOD_ODB)"
}
set status [$inst getPlacementStatus]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 5 * [$block getDbUnitsPerMicron]}] $y
$inst setPlacementStatus $status
puts "u_ingress_3 moved from [ord::dbu_to_microns $x] to [ord::dbu_to_microns [lindex [$inst getLocation] 0]] um"

write_db $::env(BAD_ODB)
