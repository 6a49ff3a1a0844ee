# ============================================================================
# xbar_switch.sdc : switch partition constraints, func and shift modes
# ============================================================================

# Times in ps, capacitances in fF.

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "xbar_switch.sdc: SIGNOFF_MODE must be func or shift, not $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period      1000
set ring_clk_period 5000
if {$mode eq "shift"} {
  set clk_period      10000
  set ring_clk_period 10000
}

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en selects capture in func and shift in shift, so each mode times only
# its own path into the scan flops
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set inputs  [get_ports {clk ring_clk rst_n ring_rst_n scan_en scan_in* in_req_* in_flit_* slc_credit_* ring_in_*}]
set outputs [get_ports {scan_out* out_grant_* out_nack_* out_credit_avail* slc_flit_* slc_ready* ring_out_*}]

# The views for the top are written without drivers, because
# write_timing_model would add the driver's delay to every arc.
if {![info exists ::env(ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
}
set_load 10 $outputs

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

proc budget {way clock delay ports {earliest 0}} {
  set_${way}_delay {*}$clock -max $delay    $ports
  set_${way}_delay {*}$clock -min $earliest $ports
}

set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Every crossing between levels runs register to register in one cycle, and
# the partition keeps 150 ps between pin and register. After 100 ps of
# clock-to-output, 50 ps of setup, 30 ps of uncertainty and 100 ps of
# boundary skew, an input sees 770 ps outside and an output 720 ps. Ring
# inputs keep 1000 ps for the node logic ahead of their register.
set pin_input   770
set pin_output  720
set ring_input  3920
set ring_output 4720

# Request and flit inputs keep 200 ps, because each needs two or three hold
# buffers at the fast corner and the request queue has an enable mux ahead of
# its register. Their minimum of 10 ps is the launching register's fastest
# clock-to-output and output buffer (about 27 ps at FF) less the launch
# copy's offset from its mean arrival (15 ps spread and 10 ps of balancing
# error at most). Flat timing checks hold across the boundary.
set port_input    720
set port_earliest 10

# Ingress ports, south edge
budget input  $core_clock $port_input [get_ports {in_req_* in_flit_*}] $port_earliest
budget output $core_clock $pin_output [get_ports {out_grant_* out_nack_* out_credit_avail*}]

# Slice stations, north, west and east edges
budget input  $core_clock $port_input [get_ports slc_credit_*] $port_earliest
budget output $core_clock $pin_output [get_ports {slc_flit_* slc_ready*}]

# Core reset from the top's pipeline
budget input  $core_clock $pin_input [get_ports rst_n]

# Ring
budget input  $ring_clock $ring_input  [get_ports {ring_in_* ring_rst_n}]
budget output $ring_clock $ring_output [get_ports ring_out_*]

# Scan chains 0 to 3 on clk, chain 4 on ring_clk
budget input  $core_clock $pin_input  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
budget output $core_clock $pin_output [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
budget input  $ring_clock $pin_input  [get_ports {scan_in[4]}]
budget output $ring_clock $pin_output [get_ports {scan_out[4]}]

# ----------------------------------------------------------------------------
# Commit handshake between ring_clk and clk
# ----------------------------------------------------------------------------

# Each crossing of the ring node is bounded to one core period, the shorter
# clock, so that a synchronizer's first stage keeps most of its cycle to
# settle and held data settle at least a period before the request that
# qualifies them is seen. Hold is not checked between the clocks.

# Commit request into the core, through xbar_sync
set request_sync [get_pins -hierarchical *u_request_sync*stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $request_sync
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync

# Staged registers, loaded only while the synchronized request is high.
# Synthesis names the switch's copy after the link output staged_data.
set staging [get_pins -hierarchical {*u_link*stage_*/CLK *u_link*staged_*/CLK}]
set_max_delay 1000 -ignore_clock_latency -from $staging -to [get_clocks clk]
set_false_path -hold -from $staging -to [get_clocks clk]

# Acknowledge and loaded flag back to the ring, through xbar_sync
set ring_syncs [get_pins -hierarchical {*u_acknowledge_sync*stage1*/D *u_loaded_sync*stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $ring_syncs
set_false_path -hold -from [get_clocks clk] -to $ring_syncs

# Counter snapshot, copied only once the acknowledge is seen
set snapshot [get_pins -hierarchical {*u_counters*core_snapshot_q*/CLK *u_counters*core_loaded_q*/CLK}]
set_max_delay 1000 -ignore_clock_latency -from $snapshot -to [get_clocks ring_clk]
set_false_path -hold -from $snapshot -to [get_clocks ring_clk]
