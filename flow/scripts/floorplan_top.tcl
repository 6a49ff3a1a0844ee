# ==============================================================================
# floorplan_top.tcl : top die, partition placement, keep-out and pins
# ==============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/sizes.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

read_physical
read_libraries
read_verilog $flow_build/1_synth.v
link_design cobia_xbar
read_constraints

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Instances of one master, in the order of the index in their name.
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set index 0
      regexp {([0-9]+)} [$inst getName] -> index
      lappend found [list $index [$inst getName]]
    }
  }
  set names {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend names [lindex $entry 1]
  }
  return $names
}

lassign [master_size xbar_ingress] ingress_width ingress_height
lassign [master_size xbar_switch] switch_width switch_height
set ingresses [instances_of xbar_ingress]
set switch [instances_of xbar_switch]
if {[llength $ingresses] != 4 || [llength $switch] != 1} {
  error "expected four ingresses and one switch"
}

# ------------------------------------------------------------------------------
# Die
# ------------------------------------------------------------------------------

# The width follows from the ingress row. The height gives the aspect ratio
# and whatever the partitions leave is the north strip.
set die_width [expr {4 * $ingress_width + 3 * $channel + 2 * $die_margin}]
set die_height [snap [expr {$die_width / $die_aspect}] $height_grid]
set strip [expr {$die_height - $south_strip - $ingress_height - $channel - $switch_height}]
if {$strip < 10.0} {
  set die_height [snap [expr {$die_height + 10.0 - $strip}] $height_grid]
  set strip [expr {$die_height - $south_strip - $ingress_height - $channel - $switch_height}]
}
utl::report "Die [format %.3f $die_width] x [format %.3f $die_height] um, north strip [format %.2f $strip] um"

set top_margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $top_margin $top_margin [expr {$die_width - $top_margin}] \
                [expr {$die_height - $top_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# ------------------------------------------------------------------------------
# Partition placement
# ------------------------------------------------------------------------------

# Ingresses 2 and 3 are mirrored so that every switch pin faces the middle.
# A mirrored copy keeps its M5 pins on the top's tracks only from an origin
# half a pitch off the grid of the unmirrored ones.
set m5_pitch 0.048
set x $die_margin
set ingress_x {}
foreach name $ingresses orient {R0 R0 MY MY} {
  if {$orient eq "MY"} {
    set x [expr {$m5_pitch * floor(($x - $m5_pitch / 2) / $m5_pitch) + $m5_pitch / 2}]
  } else {
    set x [expr {$m5_pitch * floor($x / $m5_pitch)}]
  }
  place_macro -macro_name $name -location [list $x $south_strip] -orientation $orient -exact
  lappend ingress_x $x
  set x [expr {$x + $ingress_width + $channel}]
}

# The switch stands centred over the middle two ingresses, one channel above
# them. Its origin sits on the common grid of M3 to M6 so that all its pins
# are on track.
set switch_x [expr {0.144 * floor(($die_width - $switch_width) / 2 / 0.144)}]
set switch_y [expr {0.192 * floor(($south_strip + $ingress_height + $channel) / 0.192)}]
place_macro -macro_name [lindex $switch 0] -location [list $switch_x $switch_y] -orientation R0 -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Every north and south pin of every ingress copy must land on a top M5 track.
set off_track 0
foreach name $ingresses {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![regexp {^(clu|sw)_} [[$iterm getMTerm] getName]]} {
      continue
    }
    set x [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]
    set phase [expr {fmod($x - 0.012 + 1e-4, $m5_pitch)}]
    if {$phase > 2e-4} {
      incr off_track
    }
  }
}
if {$off_track > 0} {
  error "$off_track ingress pins are off the top's M5 tracks"
}

# ------------------------------------------------------------------------------
# North-west keep-out
# ------------------------------------------------------------------------------

# Reserved for the process monitor: no cell and no wire below M8.
set keepout_width [expr {$die_width / 10}]
set keepout_height [expr {$die_height / 4}]
set keepout [list 0 [expr {$die_height - $keepout_height}] $keepout_width $die_height]
set keepout_dbu {}
foreach value $keepout {
  lappend keepout_dbu [ord::microns_to_dbu $value]
}
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer] {*}$keepout_dbu
}

# Rows stop short of the keep-out, so that no tap, rail or cell lands in it.
set keepout_left [lindex $keepout_dbu 2]
set keepout_bottom [lindex $keepout_dbu 1]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box xMin] >= $keepout_left} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set skipped [expr {($keepout_left - $origin_x + $site_width - 1) / $site_width}]
  set sites [expr {[$row getSiteCount] - $skipped}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [expr {$origin_x + $skipped * $site_width}] \
      $origin_y $orient HORIZONTAL $sites $site_width
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set vcw [expr {[llength [bus_pins clu_credit_vc]] / 8}]

# Cluster ports on the south edge, each right below the ingress pin it meets.
# Ingress k carries slice k of every cluster bus, and its own pins are on the
# top's M5 tracks in both orientations.
set bus_width [dict create]
foreach mterm [[[ord::get_db] findMaster xbar_ingress] getMTerms] {
  if {[regexp {^(clu_\w+)\[([0-9]+)\]$} [$mterm getName] -> base bit]} {
    dict incr bus_width $base
  }
}
foreach name $ingresses index {0 1 2 3} {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![regexp {^(clu_\w+)\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> base bit]} {
      continue
    }
    set port "$base\[[expr {$index * [dict get $bus_width $base] + $bit}]\]"
    set x [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]
    place_pin -pin_name $port -layer M5 -location [list $x 0.1] -pin_size {0.024 0.2} \
      -force_to_die_boundary
  }
}

# Slice ports on the north edge east of the keep-out, slice 0 westmost
set north {}
foreach slice {0 1 2 3 4 5 6 7} {
  set names {}
  foreach {pattern width} [list slc_out_valid 1 slc_out_flit 168 slc_credit_valid 1 \
                             slc_credit_vc $vcw slc_ready 1] {
    lappend names {*}[bus_pins $pattern $slice $width]
  }
  lappend north $names
}
set start [expr {$keepout_width + 1.0}]
foreach names $north {
  set end [expr {$start + ($die_width - $keepout_width - 2.0) / 8}]
  place_in_order $names top $start $end M5
  set start $end
}

# Clock, reset, ring and scan on the east edge, level with the switch
set east {}
foreach pattern {clk ring_clk rst_n ring_rst_n scan_en scan_in scan_out ring_in_valid \
                   ring_in_data ring_out_valid ring_out_data ring_out_ready} {
  lappend east {*}[bus_pins $pattern]
}
place_in_order $east right $switch_y [expr {$switch_y + $switch_height}] {M4 M6}

# ------------------------------------------------------------------------------
# Scan flops and taps
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/scan_swap.tcl

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1 -halo_width_y 1

write_db $flow_build/2_1_floorplan.odb
stage_report 2_1_floorplan
