# ==============================================================================
# floorplan_ingress.tcl : ingress outline, macro columns and pins
# ==============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/sizes.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

read_physical
read_libraries
read_verilog $flow_build/1_synth.v
link_design xbar_ingress
read_constraints

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

lassign [dict get [partition_sizes] xbar_ingress] die_width die_height
set core_right [expr {$die_width - $partition_margin}]
set core_top [expr {$die_height - $partition_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $partition_margin $partition_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# ------------------------------------------------------------------------------
# Macro columns
# ------------------------------------------------------------------------------

# A macro belongs to the cluster port whose flit bits reach its write data.
# The search walks back through at most a few cells and registers.
proc macro_port {inst} {
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[string match wdata_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen [dict create]
  set votes {0 0}
  for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach bterm [$net getBTerms] {
        if {[regexp {^clu_in_flit\[([0-9]+)\]$} [$bterm getName] -> bit]} {
          set port [expr {$bit / 168}]
          lset votes $port [expr {[lindex $votes $port] + 1}]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  if {[lindex $votes 0] == 0 && [lindex $votes 1] == 0} {
    error "no cluster flit bit reaches [$inst getName]"
  }
  return [expr {[lindex $votes 1] > [lindex $votes 0] ? 1 : 0}]
}

set columns {{} {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set port [macro_port $inst]
    lset columns $port [lsort [concat [lindex $columns $port] [list [$inst getName]]]]
  }
}
foreach port {0 1} {
  if {[llength [lindex $columns $port]] != 3} {
    error "port $port has [llength [lindex $columns $port]] macros, expected 3"
  }
}

set master [[ord::get_db] findMaster $sram_master]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# The three macros of a column are stacked with a small gap and centred on
# the core, which keeps the read address and read data wires under half the
# core height whether the flit enters from the south or leaves to the north.
set macro_gap 0.54
set column_height [expr {3 * $macro_height + 2 * $macro_gap}]
set core_height [expr {$core_top - $partition_margin}]
if {$column_height > $core_height} {
  error "core height $core_height um is below the macro column of $column_height um"
}
set column_bottom [expr {$partition_margin + ($core_height - $column_height) / 2}]

# The pins of the macro are on its west edge. The port 0 column stands at the
# west edge mirrored, so both columns face the logic between them.
set column_x [list $partition_margin [expr {$core_right - $macro_width}]]
set column_orient {MY R0}
foreach port {0 1} {
  set row 0
  foreach name [lindex $columns $port] {
    set y [expr {$column_bottom + $row * ($macro_height + $macro_gap)}]
    set y [expr {$height_grid * floor($y / $height_grid)}]
    place_macro -macro_name $name -location [list [lindex $column_x $port] $y] \
      -orientation [lindex $column_orient $port]
    incr row
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# North and south pins stay on M5 alone, because a mirrored copy can keep only
# one vertical layer on the top's tracks.
set vcw [expr {[llength [bus_pins sw_grant_vc]] / 2}]

# Cluster side, port 0 west and port 1 east
set south {}
foreach port {0 1} {
  set names {}
  foreach {pattern width} [list clu_in_valid 1 clu_in_flit 168 clu_credit_valid 1 \
                             clu_credit_vc $vcw clu_ready 1] {
    lappend names {*}[bus_pins $pattern $port $width]
  }
  lappend south $names
}
spread_on_edge bottom $die_width $south M5

# Switch side, one block for each port with the shared pins between them.
# Clock, reset, ring and scan stay in the middle, which is the same place in a
# mirrored copy.
set north {}
foreach port {0 1} {
  set names {}
  foreach {pattern width} [list sw_req_valid 8 sw_req_vc [expr {8 * $vcw}] \
                             sw_nack_valid 8 sw_nack_vc [expr {8 * $vcw}] \
                             sw_grant_valid 1 sw_grant_slice 3 sw_grant_vc $vcw \
                             sw_flit_valid 1 sw_flit_data 168] {
    lappend names {*}[bus_pins $pattern $port $width]
  }
  lappend north $names
}
set shared {}
foreach pattern {sw_credit_avail clk ring_clk rst_n ring_rst_n scan_en scan_in scan_out \
                   ring_node_id ring_in_valid ring_in_data ring_out_valid ring_out_data} {
  lappend shared {*}[bus_pins $pattern]
}
spread_on_edge top $die_width [list [lindex $north 0] $shared [lindex $north 1]] M5

# ------------------------------------------------------------------------------
# Scan flops and taps
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/scan_swap.tcl

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

write_db $flow_build/2_1_floorplan.odb
stage_report 2_1_floorplan
