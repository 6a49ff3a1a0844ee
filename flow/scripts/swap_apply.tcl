# ==============================================================================
# swap_apply.tcl : the swaps of swap.tcl made on the routed database
# ==============================================================================

set flow_build $::env(FLOW_BUILD)
read_db $flow_build/5_3_trim.odb
set block [ord::get_db_block]

set list [open $flow_build/objects/5_4_swaps.txt]
set count 0
foreach line [split [read $list] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 2} {
    error "unparsed swap line: $line"
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "no instance $name or master $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $list
puts "$count swaps made"
write_db $flow_build/5_4_swap.odb
