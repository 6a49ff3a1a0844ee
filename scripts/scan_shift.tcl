# ============================================================================
# scan_shift.tcl : netlist and traced scan chains of a level
# ============================================================================

# Run by openroad with SCAN_ODB and SCAN_DIR set. At the top,
# SCAN_PARTITIONS names the folders that hold the partitions' own chains.

set out_dir    $::env(SCAN_DIR)
set chains     5
set partitions {}
if {[info exists ::env(SCAN_PARTITIONS)]} {
  set partitions $::env(SCAN_PARTITIONS)
}

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# The platform ships cell models for the R cells only. The L and SL cells have
# the same function, so they are renamed to their R twins.
set raw $out_dir/netlist_raw.v
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $raw
set file [open $raw]
set text [read $file]
close $file
set text [regsub -all {_ASAP7_75t_(?:L|SL)\M} $text _ASAP7_75t_R]

# The cell models have no delays, and a flop behind more clock buffers than
# its neighbour would take that neighbour's new value on the same edge. Scan
# flops are therefore bound to the bench's wrappers, which delay QN by 1 ps.
set text [regsub -all {\mSDFH(x[1-4])_ASAP7_75t_R\M} $text {scan_unit_SDFH\1}]
set file [open $out_dir/netlist.v w]
puts -nonewline $file $text
close $file
file delete $raw

# ----------------------------------------------------------------------------
# Partition chains
# ----------------------------------------------------------------------------

# Each line of chains.txt reads: chain, length, inversions, exit pin, status.
set block_chains [dict create]
foreach folder $partitions {
  set file [open $folder/chains.txt]
  set master [gets $file]
  while {[gets $file line] >= 0} {
    lassign $line chain length inversions exit status
    dict set block_chains $master "scan_in\[$chain\]" [list $length $inversions $exit $status]
  }
  close $file
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

proc scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Scan sinks of a net, through buffers and inverters. Each sink is a list of
# kind, object, pin and the inverters passed on the way.
proc sinks {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[scan_flop $inst] && $pin eq "SI"} {
        lappend found [list flop $inst $pin $inversions]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $inst $pin $inversions]
      } elseif {[regexp {^(BUF|HB[0-9]|CKBUF|INV|CKINV)} $master -> kind]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$inversions + [string match *INV $kind]}]]
        }
      }
    }
  }
  return $found
}

set chained [dict create]
set records {}

for {set chain 0} {$chain < $chains} {incr chain} {
  set length 0
  set inversions 0
  set exit none
  set status ok
  set path {}
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  if {$net eq "NULL"} {
    set status no_input
  }

  while {$status eq "ok"} {
    set found [sinks $net]
    if {[llength $found] != 1} {
      set status [expr {[llength $found] ? "fork" : "open"}]
      break
    }
    lassign [lindex $found 0] kind object pin passed
    incr inversions $passed

    if {$kind eq "port"} {
      set exit $pin
      break
    }

    # A partition is passed once by every chain, on its own pins.
    set name [$object getName]
    set key [expr {$kind eq "block" ? "$name $pin" : $name}]
    if {[dict exists $chained $key]} {
      set status loop
      break
    }
    dict set chained $key $chain

    # A partition adds its own traced chain and leaves by the exit found there.
    if {$kind eq "block"} {
      set master [[$object getMaster] getName]
      if {![dict exists $block_chains $master $pin]} {
        set status untraced_$master
        break
      }
      lassign [dict get $block_chains $master $pin] inner_length inner_inversions inner_exit inner_status
      if {$inner_status ne "ok"} {
        set status ${inner_status}_in_$name
        break
      }
      incr length $inner_length
      incr inversions $inner_inversions
      lappend path $name
      set net [[$object findITerm $inner_exit] getNet]
      if {$net eq "NULL"} {
        set status open
        break
      }
      continue
    }

    # SDFH has QN alone, so every flop inverts.
    incr length
    incr inversions
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      set status open
      break
    }
  }

  if {$status eq "ok" && $exit ne "scan_out\[$chain\]"} {
    set status wrong_exit
  }
  lappend records [list $chain $length $inversions $exit $status]
  puts [format "Traced chain %d: %6d flops, %5d inversions, exit %-12s %s  %s" \
    $chain $length $inversions $exit $status [join $path { }]]
}

# ----------------------------------------------------------------------------
# Flops on no chain
# ----------------------------------------------------------------------------

set loose {}
foreach inst [$block getInsts] {
  if {[scan_flop $inst] && ![dict exists $chained [$inst getName]]} {
    lappend loose [$inst getName]
  }
}
puts "Traced flops on no chain: [llength $loose]  [join [lrange $loose 0 3] {  }]"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set file [open $out_dir/chains.txt w]
puts $file [$block getName]
foreach record $records {
  puts $file $record
}
close $file

# Bench parameters. A chain that could not be traced keeps its partial
# length and is marked as broken.
set lengths {}
set inverted {}
set traced {}
foreach record [lreverse $records] {
  lappend lengths "32'd[lindex $record 1]"
  append inverted [expr {[lindex $record 2] % 2}]
  append traced [expr {[lindex $record 4] eq "ok"}]
}
set file [open $out_dir/chains.vh w]
puts $file "`define SCAN_TOP [$block getName]"
puts $file "localparam \[159:0\] CHAIN_LENGTH   = {[join $lengths {, }]};"
puts $file "localparam \[4:0\]   CHAIN_INVERTED = 5'b$inverted;"
puts $file "localparam \[4:0\]   CHAIN_TRACED   = 5'b$traced;"
puts $file "localparam integer  LOOSE_FLOPS    = [llength $loose];"
close $file
