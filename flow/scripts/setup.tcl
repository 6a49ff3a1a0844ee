# ==============================================================================
# setup.tcl : libraries, corners and parasitics for every stage
# ==============================================================================

set flow_level   $::env(FLOW_LEVEL)
set flow_build   $::env(FLOW_BUILD)
set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set vt_names     {LVT RVT SLVT}
set partitions   {xbar_ingress xbar_switch}
set sram_master  fakeregfile_128x64

file mkdir $flow_build/reports
set_thread_count $::env(FLOW_THREADS)

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

proc read_physical {} {
  global platform_dir vt_names flow_level partitions build_dir sram_master

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_names {
    set tag [string map {VT ""} $vt]
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$sram_master.lef

  if {$flow_level eq "cobia_xbar"} {
    foreach partition $partitions {
      read_lef $build_dir/$partition/$partition.lef
    }
  }
}

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# The register file has a typical view only, so it stands in both corners and
# carries the extra derate of the constraints.
proc read_libraries {{corners {slow fast}}} {
  global lib_dir vt_names flow_level partitions build_dir platform_dir sram_master

  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get {slow SS fast FF typical TT} $corner]
    foreach vt $vt_names {
      foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                                SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty -corner $corner \
          $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
      }
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/$sram_master.lib
    if {$flow_level eq "cobia_xbar"} {
      foreach partition $partitions {
        read_liberty -corner $corner $build_dir/$partition/${partition}_$corner.lib
      }
    }
  }
}

proc read_constraints {} {
  global platform_dir

  read_sdc $::env(FLOW_SDC)

  # scan_en is left free here, so that its tree gets built and the shift
  # paths get hold repair. Sign-off holds it by case analysis in each mode.
  unset_case_analysis [get_ports scan_en]


  source $platform_dir/setRC.tcl
  # Clock wires are estimated on the lowest layer of the trees' nets above
  # the leaves (set_layers).
  global flow_level
  if {$flow_level eq "cobia_xbar"} {
    set_wire_rc -clock -layer M6
  } else {
    set_wire_rc -clock -layer M5
  }

  # The platform leaves M8 and M9 without resistance, which stops the drop
  # analysis on the top's grid. These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # DFFHQx4 has no scan twin, and the fractional drives block pin access.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
}

# Partitions route up to M6, the top up to M7. The router keeps clock nets
# above the leaves (those that drive no register) on the clock layers. The
# top's clock branches run 100 to 370 um, and on M6 and M7 (about 12
# ohm/um against 19 to 20 on M4 and M5) they took the branch to
# u_ingress_0 from 345.7 to 269.4 ps at global route (run 017, trial t80,
# with stages of up to 80 um).
proc set_layers {} {
  global flow_level

  if {$flow_level eq "cobia_xbar"} {
    set_routing_layers -signal M2-M7 -clock M6-M7
  } else {
    set_routing_layers -signal M2-M6 -clock M4-M6
  }
}

proc load_stage {odb} {
  global flow_build

  read_db $flow_build/$odb
  read_libraries
  read_constraints
  set_layers
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Ports of one bus in bit order. With a width, only the slice of that width at
# the given index, so bus_pins clu_in_flit 1 168 gives cluster port 1.
proc bus_pins {name {index 0} {width 0}} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {[regexp {^(\w+)\[([0-9]+)\]$} $port -> base bit] && $base eq $name} {
      if {$width == 0 || $bit / $width == $index} {
        lappend found [list $bit $port]
      }
    } elseif {$port eq $name && $index == 0} {
      lappend found [list 0 $port]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Pin tracks: offset, pitch and wire width across the edge (um)
set pin_tracks {
  M3 {0.009 0.036 0.018}
  M4 {0.012 0.048 0.024}
  M5 {0.012 0.048 0.024}
  M6 {0.016 0.064 0.032}
}

# Pins go down in the order given, evenly between two positions along one
# edge, west to east or south to north. Layers are taken in turn and each pin
# sits on the nearest free track of its layer.
proc place_in_order {names edge start end layers} {
  global pin_tracks
  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_height [ord::dbu_to_microns [$die yMax]]
  set count [llength $names]
  set step [expr {($end - $start) / max($count, 1)}]
  set used [dict create]
  set index 0

  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $pin_tracks $layer] offset pitch wire
    set track [expr {round(($start + ($index + 0.5) * $step - $offset) / $pitch)}]
    while {[dict exists $used $layer,$track]} {
      incr track
    }
    dict set used $layer,$track 1
    set along [expr {$offset + $track * $pitch}]
    switch $edge {
      bottom { set location [list $along 0.1] }
      top    { set location [list $along [expr {$die_height - 0.1}]] }
      left   { set location [list 0.1 $along] }
      right  { set location [list [expr {$die_width - 0.1}] $along] }
    }
    set size [expr {$edge in {bottom top} ? [list $wire 0.2] : [list 0.2 $wire]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# Each block gets a share of the edge in proportion to its pin count, in the
# order given, with 1 um left free at both corners.
proc spread_on_edge {edge length blocks layers} {
  set total 0
  foreach names $blocks {
    incr total [llength $names]
  }
  set start 1.0
  foreach names $blocks {
    set end [expr {$start + ($length - 2.0) * [llength $names] / $total}]
    place_in_order $names $edge $start $end $layers
    set start $end
  }
}
