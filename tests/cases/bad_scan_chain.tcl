# ============================================================================
# bad_scan_chain.tcl : placed ingress with two broken scan chains
# ============================================================================

# The SI fault in chain 2 is found by the trace. The SE fault in chain 1
# leaves the chain whole, so only the simulation can find it.

read_db $::env(GOOD_ODB)

# Flop a given number of stages into a chain. Buffers are passed, and the
# walk stops early at anything else.
proc flop_in_chain {chain stages} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set flop NULL
  set stage 0
  while {$stage < $stages} {
    set next NULL
    set buffer NULL
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        set next [$iterm getInst]
      } elseif {$pin eq "A" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$next ne "NULL"} {
      set flop $next
      set net [[$flop findITerm QN] getNet]
      incr stage
    } elseif {$buffer ne "NULL"} {
      set net [[$buffer findITerm Y] getNet]
    } else {
      break
    }
  }
  if {$flop eq "NULL"} {
    error "no scan flop found on chain $chain"
  }
  return $flop
}

proc tie_low {pin name} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] $name]
  $tie setLocation [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$tie findITerm L] connect $net
  $pin disconnect
  $pin connect $net
}

# Scan input tied off
set flop [flop_in_chain 2 400]
puts "SI of [$flop getName] tied low"
tie_low [$flop findITerm SI] bad_scan_in_tie

# Scan enable tied off
set flop [flop_in_chain 1 400]
puts "SE of [$flop getName] tied low"
tie_low [$flop findITerm SE] bad_scan_enable_tie

write_db $::env(BAD_ODB)
