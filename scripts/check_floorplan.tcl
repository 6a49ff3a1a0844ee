# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed level
# ============================================================================

# Run as 'openroad -exit -no_init -no_splash scripts/check_floorplan.tcl'
# with CHECK_LEVEL and CHECK_ODB set. Every item prints PASS or FAIL, and a
# failure, or an item that cannot be judged, gives exit status 1.

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The core is sized for 50% of the synthesized area with scan flops. Rounding
# the outline to whole rows and M5 tracks moves that by under 2 points, and
# taps, tie cells and placement buffers add up to 5 points more.
set utilization_low  48.0
set utilization_high 55.0

# The outline is held to 1.5:1 within 0.1, with the long edges north and south.
set die_aspect       1.5
set aspect_tolerance 0.1

set scan_chains      5
set chain_clocks     {clk clk clk clk ring_clk}
set channel_limit    12.0
set keepout_layers   {M1 M2 M3 M4 M5 M6 M7}
set sram_master      fakeregfile_128x64
set partitions       {xbar_ingress xbar_switch}

set top_layer [dict create cobia_xbar M7 xbar_ingress M6 xbar_switch M6]

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

set passed 0
set failed 0

proc result {item ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $text"
  } else {
    incr failed
    puts "FAIL $item: $text"
  }
}

# A count with the first few names.
proc some {names {count 4}} {
  if {![llength $names]} {
    return 0
  }
  set shown [lrange $names 0 [expr {$count - 1}]]
  if {[llength $names] > $count} {
    lappend shown "and [expr {[llength $names] - $count}] more"
  }
  return "[llength $names] ([join $shown {, }])"
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

proc overlaps {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  return [expr {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1}]
}

proc covers {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  return [expr {$x0 <= $u0 && $y0 <= $v0 && $x1 >= $u1 && $y1 >= $v1}]
}

proc rect_box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# The edge of the die that a box touches, or "inside".
proc edge_of {box die} {
  lassign $box x0 y0 x1 y1
  lassign $die d0 e0 d1 e1
  if {$y0 <= $e0} { return south }
  if {$y1 >= $e1} { return north }
  if {$x0 <= $d0} { return west }
  if {$x1 >= $d1} { return east }
  return inside
}

# Edge and layers of a port's pin shapes; an unplaced port has none.
proc port_place {bterm die} {
  set edges {}
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend edges [edge_of [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $die]
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [list [lsort -unique $edges] [lsort -unique $layers]]
}

proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    error "layer $name is not a metal layer"
  }
  return $number
}

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]
}

proc is_scan_flop {master} {
  return [string match SDF* [$master getName]]
}

proc is_plain_sequential {master} {
  return [regexp {^(DFF|DHL|DLL)} [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The scan inputs, the scan pins of blocks and the scan outputs that a net
# reaches through buffers and inverters.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $inst $pin]
      } elseif {[is_buffer $master] && [output_net $inst] ne "NULL"} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}

# The port at the root of a register's clock, through buffers and clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer [$driver getMaster]]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

# The straight pieces of a routed wire, as {layer x0 y0 x1 y1}.
proc wire_segments {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set layer ""
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        lassign $last x0 y0
        lassign $point x1 y1
        lappend segments [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      }
      set last $point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    }
  }
  return $segments
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]

if {![dict exists $top_layer $level]} {
  result setup 0 "CHECK_LEVEL is '$level', not one of [dict keys $top_layer]"
  exit 1
}
if {![file isfile $database]} {
  result setup 0 "no database at '$database'"
  exit 1
}

read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  result setup 0 "$database holds [$block getName], not $level"
  exit 1
}
set die [rect_box [$block getDieArea]]
set core [rect_box [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
puts "Level $level, die [format %.2f [microns $die_width]] x [format %.2f [microns $die_height]] um"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

if {$level in $partitions} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  lassign $core x0 y0 x1 y1
  set utilization [expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}]
  result utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    "[format %.1f $utilization]% of the core (target 50%, held to $utilization_low to $utilization_high%)"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The edge that a port must take, or "" where any edge serves.
proc wanted_edge {level name vc_width} {
  if {$level eq "cobia_xbar"} {
    switch -glob -- $name {
      clu_*   { return south }
      slc_*   { return north }
      default { return east }
    }
  }
  if {$level eq "xbar_ingress"} {
    return [expr {[string match clu_* $name] ? "south" : "north"}]
  }
  if {[regexp {^(in|out)_(\w+?)(?:\[([0-9]+)\])?$} $name -> way field bit]} {
    set widths [list req_valid 8 req_vc [expr {8 * $vc_width}] nack_valid 8 \
                  nack_vc [expr {8 * $vc_width}] grant_valid 1 grant_slice 3 \
                  grant_vc $vc_width flit_valid 1 flit_data 168]
    if {![dict exists $widths $field]} {
      return south
    }
    set input [expr {$bit / [dict get $widths $field]}]
    return [expr {$input < 2 ? "west" : $input < 6 ? "south" : "east"}]
  }
  if {[regexp {^slc_(\w+?)(?:\[([0-9]+)\])?$} $name -> field bit]} {
    if {$field eq "ready"} {
      return ""
    }
    set width [dict get [list flit_valid 1 flit_data 168 credit_valid 1 credit_vc $vc_width] $field]
    set slice [expr {$bit / $width}]
    return [expr {$slice < 2 ? "west" : $slice < 6 ? "north" : "east"}]
  }
  return ""
}

set vc_width 0
foreach bterm [$block getBTerms] {
  if {[string match slc_credit_vc* [$bterm getName]]} {
    incr vc_width
  }
}
set vc_width [expr {max(1, $vc_width / 8)}]

set misplaced {}
set unplaced {}
set wrong_layer {}
set above_top {}
set limit [layer_number [dict get $top_layer $level]]
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  lassign [port_place $bterm $die] edges layers
  if {![llength $edges]} {
    lappend unplaced $name
    continue
  }
  set wanted [wanted_edge $level $name $vc_width]
  if {[llength $edges] != 1 || "inside" in $edges || ($wanted ne "" && $edges ne $wanted)} {
    lappend misplaced "$name on [join $edges /]"
  }
  if {$level eq "xbar_ingress" && [lindex $edges 0] in {north south} && $layers ne "M5"} {
    lappend wrong_layer "$name on [join $layers /]"
  }
  foreach layer $layers {
    if {[layer_number $layer] > $limit} {
      lappend above_top "$name on $layer"
    }
  }
}
result pins/placed [expr {![llength $unplaced]}] "ports without a pin, of $pin_count: [some $unplaced]"
result pins/sides [expr {![llength $misplaced]}] "ports off their edge: [some $misplaced]"
if {$level eq "xbar_ingress"} {
  result pins/layers [expr {![llength $wrong_layer]}] "north and south pins off M5: [some $wrong_layer]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The edge of an instance that its signal pins lie on.
proc pin_edge {inst} {
  set box [rect_box [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pins [rect_box [$iterm getBBox]]
    }
  }
  set distance [dict create west 0 east 0 south 0 north 0]
  foreach pin $pins {
    lassign $pin u0 v0 u1 v1
    dict incr distance west [expr {$u0 - $x0}]
    dict incr distance east [expr {$x1 - $u1}]
    dict incr distance south [expr {$v0 - $y0}]
    dict incr distance north [expr {$y1 - $v1}]
  }
  return [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
}

# The mean place of the cells that share a net with the instance's data pins.
proc logic_centre {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {wclk rclk}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced] && ![[$cell getMaster] isBlock]} {
        lassign [$cell getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

if {$level eq "xbar_ingress"} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend macros $inst
    }
  }
  set columns [dict create]
  foreach inst $macros {
    dict lappend columns [lindex [$inst getLocation] 0] [$inst getName]
  }
  set sizes [lsort [lmap {x names} $columns {llength $names}]]
  result macros/columns [expr {[llength $macros] == 6 && $sizes eq {3 3}}] \
    "[llength $macros] $sram_master in [dict size $columns] columns of [join $sizes " and "]"

  set away {}
  foreach inst $macros {
    set edge [pin_edge $inst]
    set centre [logic_centre $inst]
    lassign [rect_box [$inst getBBox]] x0 y0 x1 y1
    if {![llength $centre]} {
      lappend away "[$inst getName] drives no placed cell"
      continue
    }
    lassign $centre x y
    set facing [switch $edge {
      west  { expr {$x < $x0} }
      east  { expr {$x > $x1} }
      south { expr {$y < $y0} }
      north { expr {$y > $y1} }
    }]
    if {!$facing} {
      lappend away "[$inst getName] ([$inst getOrient]) has its pins on its $edge edge, away from its logic"
    }
  }
  result macros/orientation [expr {![llength $away]}] "macros turned away from their port logic: [some $away 2]"
}

if {$level eq "cobia_xbar"} {
  set copies {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partitions} {
      lappend copies [list [lindex [$inst getLocation] 0] $inst]
    }
  }
  set ingresses {}
  foreach entry [lsort -integer -index 0 $copies] {
    set inst [lindex $entry 1]
    if {[[$inst getMaster] getName] eq "xbar_ingress"} {
      lappend ingresses "[$inst getName] [$inst getOrient]"
    }
  }
  set wanted {{u_ingress_0 R0} {u_ingress_1 R0} {u_ingress_2 MY} {u_ingress_3 MY}}
  result macros/orientation [expr {$ingresses eq $wanted}] "west to east: [join $ingresses {, }]"

  # Plain channels between the partitions. Two partitions with a third one
  # between them face no channel.
  proc between {box other copies} {
    lassign $box a0 b0 a1 b1
    lassign $other c0 d0 c1 d1
    # The middle two edges on each axis bound the gap, or the overlap
    set xs [lsort -integer [list $a0 $a1 $c0 $c1]]
    set ys [lsort -integer [list $b0 $b1 $d0 $d1]]
    set gap [list [lindex $xs 1] [lindex $ys 1] [lindex $xs 2] [lindex $ys 2]]
    foreach entry $copies {
      set third [rect_box [[lindex $entry 1] getBBox]]
      if {$third ne $box && $third ne $other && [overlaps $third $gap]} {
        return 1
      }
    }
    return 0
  }

  set wide {}
  foreach first $copies {
    foreach second $copies {
      set box [rect_box [[lindex $first 1] getBBox]]
      set other [rect_box [[lindex $second 1] getBBox]]
      lassign $box a0 b0 a1 b1
      lassign $other c0 d0 c1 d1
      set gap_x [expr {$c0 - $a1}]
      set gap_y [expr {$d0 - $b1}]
      set beside [expr {$gap_x >= 0 && $b0 < $d1 && $d0 < $b1}]
      set above [expr {$gap_y >= 0 && $a0 < $c1 && $c0 < $a1}]
      if {[between $box $other $copies]} {
        continue
      }
      foreach {near gap} [list $beside $gap_x $above $gap_y] {
        if {$near && [microns $gap] > $channel_limit} {
          lappend wide "[[lindex $first 1] getName] to [[lindex $second 1] getName] [format %.2f [microns $gap]] um"
        }
      }
    }
  }
  result channels [expr {![llength $wide]}] "channels over $channel_limit um: [some $wide 2]"
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

if {$level eq "cobia_xbar"} {
  set aspect [expr {double($die_width) / $die_height}]
  result outline [expr {abs($aspect - $die_aspect) <= $aspect_tolerance}] \
    "width over height [format %.2f $aspect] (target $die_aspect within $aspect_tolerance, long edges north and south)"

  set keepout [list $die_x0 [expr {$die_y1 - $die_height / 4}] [expr {$die_x0 + $die_width / 10}] $die_y1]
  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [rect_box [$inst getBBox]] $keepout]} {
      lappend inside [$inst getName]
    }
  }
  result keepout/cells [expr {![llength $inside]}] "instances in the north-west keep-out: [some $inside]"

  set blocked 0
  foreach blockage [$block getBlockages] {
    if {[covers [rect_box [$blockage getBBox]] $keepout]} {
      set blocked 1
    }
  }
  result keepout/placement $blocked "a placement blockage covers the keep-out"

  set open {}
  foreach layer $keepout_layers {
    set shut 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [covers [rect_box $box] $keepout]} {
        set shut 1
      }
    }
    if {!$shut} {
      lappend open $layer
    }
  }
  result keepout/routing [expr {![llength $open]}] "layers below M8 open over the keep-out: [some $open 7]"

  set supply {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {[layer_number $layer] < 8 && [overlaps [rect_box $box] $keepout]} {
          lappend supply "[$net getName] on $layer"
        }
      }
    }
  }
  set supply [lsort -unique $supply]
  result keepout/supply [expr {![llength $supply]}] "supply nets below M8 in the keep-out: [some $supply]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_scan_flop $master]} {
    incr scan_flops
  } elseif {[is_plain_sequential $master]} {
    lappend plain [$inst getName]
  }
}
result scan/flops [expr {![llength $plain] && $scan_flops}] \
  "$scan_flops scan flops, flops without scan: [some $plain]"

set chained [dict create]
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] is missing"
    continue
  }
  set clock [lindex $chain_clocks $chain]
  set net [$port getNet]
  set length 0
  set visited {}
  set ended 0
  while {!$ended} {
    set loads [scan_loads $net]
    set next [lsearch -all -inline -not -index 0 $loads port]
    set ends [lsearch -all -inline -index 0 $loads port]
    if {[llength $ends]} {
      if {$ends ne [list [list port "scan_out\[$chain\]"]]} {
        lappend chain_faults "chain $chain ends on [join [lmap entry $ends {lindex $entry 1}] {, }]"
      }
      set ended 1
      break
    }
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain forks or stops after $length flops ([llength $next] scan loads)"
      break
    }
    lassign [lindex $next 0] kind inst pin
    # A partition carries one piece of every chain, so it is met once a chain.
    set key [expr {$kind eq "block" ? "[$inst getName],$chain" : [$inst getName]}]
    if {[dict exists $chained $key]} {
      lappend chain_faults "chain $chain meets [$inst getName] a second time"
      break
    }
    dict set chained $key $chain
    if {$kind eq "block"} {
      lappend visited [$inst getName]
      set exit [$inst findITerm "scan_out\[$chain\]"]
      if {$pin ne "scan_in\[$chain\]" || $exit eq "NULL" || [$exit getNet] eq "NULL"} {
        lappend chain_faults "chain $chain enters [$inst getName] at $pin and does not leave it"
        break
      }
      set net [$exit getNet]
      continue
    }
    set root [clock_root $inst]
    if {$root ne $clock} {
      lappend chain_faults "chain $chain holds [$inst getName] on clock '$root', not $clock"
    }
    incr length
    set net [output_net $inst]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain stops at [$inst getName], whose output is open"
      break
    }
  }
  if {$level eq "cobia_xbar" && [llength [lsort -unique $visited]] != 5} {
    lappend chain_faults "chain $chain passes [llength $visited] partitions, not 5"
  }
  puts "  chain $chain on $clock: $length flops[expr {[llength $visited] ? ", through [join $visited {, }]" : ""}]"
}
set loose 0
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]] && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
}
result scan/chains [expr {![llength $chain_faults]}] "$scan_chains chains of one clock each, faults: [some $chain_faults 3]"
result scan/stitched [expr {!$loose}] "$loose scan flops on no chain"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The flow's set_routing_layers is kept in the database.
set routing_top [$block getMaxRoutingLayer]
set routing_name none
if {$routing_top > 0} {
  set routing_name [[[[ord::get_db] getTech] findRoutingLayer $routing_top] getName]
}
result layers/settings [expr {$routing_top > 0 && $routing_top <= $limit}] \
  "the flow routes signals up to $routing_name (at most [dict get $top_layer $level])"
result layers/pins [expr {![llength $above_top]}] "pins above [dict get $top_layer $level]: [some $above_top]"

# A routed database is also held to its wires.
set routed {}
set keepout_wires {}
set wired 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  foreach segment [wire_segments $wire] {
    set layer [lindex $segment 0]
    if {![regexp {^M[0-9]+$} $layer]} {
      continue
    }
    if {[layer_number $layer] > $limit} {
      lappend routed "[$net getName] on $layer"
    }
    if {$level eq "cobia_xbar" && [layer_number $layer] < 8 && [overlaps [lrange $segment 1 4] $keepout]} {
      lappend keepout_wires "[$net getName] on $layer"
    }
  }
}
if {$wired} {
  set routed [lsort -unique $routed]
  result layers/wires [expr {![llength $routed]}] "nets routed above [dict get $top_layer $level]: [some $routed]"
  if {$level eq "cobia_xbar"} {
    set keepout_wires [lsort -unique $keepout_wires]
    result keepout/wires [expr {![llength $keepout_wires]}] "nets routed below M8 in the keep-out: [some $keepout_wires]"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "check_floorplan $level: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
