# ==============================================================================
# scan_stitch.tcl : stitch scan chains by placed location
# ==============================================================================

set block [ord::get_db_block]
set clk_chains 4
set strip_height 5.0

# ------------------------------------------------------------------------------
# Clock of each scan flop
# ------------------------------------------------------------------------------

# Walk from a clock pin back through clock gates and buffers to the port.
proc clock_port {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach iterm [$driver getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin in {A CLK} && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Flops are split into vertical bands of equal count, one band a chain, and
# each band is walked in strips that alternate direction.
proc serpentine {flops} {
  global strip_height
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set strip [expr {int($y / $strip_height)}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $inst]
  }
  set result {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend result [lindex $entry 2]
  }
  return $result
}

proc bands {flops count} {
  set sorted [lsort -real -index 0 $flops]
  set total [llength $sorted]
  set result {}
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    lappend result [serpentine [lrange $sorted $first $last]]
  }
  return $result
}

set chains [bands [dict get $domains clk] $clk_chains]
lappend chains [serpentine [dict get $domains ring_clk]]

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# A chain must not end on the first stage of a synchronizer.
proc first_stage {inst} {
  return [regexp {(^|\.)stage1(\$|_reg|$)} [$inst getName]]
}

set chain_index 0
foreach chain $chains {
  if {[llength $chain] == 0} {
    error "scan chain $chain_index has no flops"
  }
  for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
    if {![first_stage [lindex $chain $last]]} {
      break
    }
  }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]

  # At the top the partitions' chains keep the connections of the RTL, and
  # the top's own flops follow the last partition, ahead of scan_out.
  set head [$scan_out getNet]
  set from_block 0
  if {$head ne "NULL"} {
    foreach iterm [$head getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set from_block 1
      }
    }
  }
  # The net keeps the port's name, which the netlist would read as the port
  # itself, so it is renamed.
  if {$from_block} {
    set link_name "scan_tail_$chain_index"
    if {[$block findNet $link_name] ne "NULL"} {
      error "a net named $link_name already exists"
    }
    $head rename $link_name
  } else {
    set head [$scan_in getNet]
    if {$head eq "NULL"} {
      set head [odb::dbNet_create $block "scan_in_$chain_index"]
      $scan_in connect $head
    }
    if {[llength [$head getITerms]] > 0} {
      error "scan_in\[$chain_index\] already has loads, and scan_out is not driven by a partition"
    }
  }

  set previous $head
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si connect $previous
    set previous [output_net $inst]
  }
  $scan_out disconnect
  $scan_out connect $previous
  utl::report "Scan chain $chain_index: [llength $chain] flops"
  incr chain_index
}

# The tie cells that held scan_out low now drive nothing.
eliminate_dead_logic
