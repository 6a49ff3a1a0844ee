# ==============================================================================
# floorplan_switch.tcl : switch outline and pins
# ==============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/sizes.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

read_physical
read_libraries
read_verilog $flow_build/1_synth.v
link_design xbar_switch
read_constraints

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

lassign [dict get [partition_sizes] xbar_switch] die_width die_height
set core_right [expr {$die_width - $partition_margin}]
set core_top [expr {$die_height - $partition_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $partition_margin $partition_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set vcw [expr {[llength [bus_pins out_grant_vc]] / 8}]

# Ingress side. Inputs 2 to 5 come straight up from the middle ingresses.
# Ingress 2 is mirrored, so its inputs are swapped and their bits run east to
# west. Inputs 0 and 1 arrive round the west end and 6 and 7 round the east
# end, through the top regions beside the switch.
proc input_pins {input {reverse 0}} {
  global vcw
  set names {}
  foreach {pattern width} [list in_req_valid 8 in_req_vc [expr {8 * $vcw}] \
                             out_nack_valid 8 out_nack_vc [expr {8 * $vcw}] \
                             out_grant_valid 1 out_grant_slice 3 out_grant_vc $vcw \
                             in_flit_valid 1 in_flit_data 168] {
    lappend names {*}[bus_pins $pattern $input $width]
  }
  if {$reverse} {
    set names [lreverse $names]
  }
  return $names
}

spread_on_edge bottom $die_width [list [input_pins 2] [input_pins 3] \
                                    [bus_pins out_credit_avail] \
                                    [input_pins 5 1] [input_pins 4 1]] {M5 M3}

# Slice side. Slices 2 to 5 leave north, 0 and 1 west and 6 and 7 east, each
# side edge holding the inputs low and the slices high, next to the strip of
# slice stations.
proc slice_pins {slice} {
  global vcw
  set names {}
  foreach {pattern width} [list slc_flit_valid 1 slc_flit_data 168 \
                             slc_credit_valid 1 slc_credit_vc $vcw] {
    lappend names {*}[bus_pins $pattern $slice $width]
  }
  return $names
}

spread_on_edge top $die_width [list [slice_pins 2] [slice_pins 3] [slice_pins 4] [slice_pins 5]] \
  {M5 M3}
spread_on_edge left $die_height [list [input_pins 0] [input_pins 1] [slice_pins 1] \
                                   [slice_pins 0]] {M4 M6}

# Clock, reset, ring and scan face the east edge of the die.
set control {}
foreach pattern {slc_ready clk ring_clk rst_n ring_rst_n scan_en scan_in scan_out \
                   ring_in_valid ring_in_data ring_out_valid ring_out_data} {
  lappend control {*}[bus_pins $pattern]
}
# The control pins take the south-east corner, so that the flit pins of
# inputs 4 and 7, each with its hold buffers, do not meet there.
spread_on_edge right $die_height [list $control [input_pins 6] [input_pins 7] [slice_pins 7] \
                                    [slice_pins 6]] {M4 M6}

# ------------------------------------------------------------------------------
# Scan flops and taps
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/scan_swap.tcl

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $flow_build/2_1_floorplan.odb
stage_report 2_1_floorplan
