# ============================================================================
# cobia_xbar.sdc : top-level constraints, func and shift modes
# ============================================================================

# Times in ps, capacitances in fF.

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "cobia_xbar.sdc: SIGNOFF_MODE must be func or shift, not $mode"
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

# The register file inside the partitions has a typical view only. Its cell
# is found here only where its library is loaded, as in flat timing.
set regfile [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $regfile]} {
  set_timing_derate -early -cell_delay 0.90 $regfile
  set_timing_derate -late  -cell_delay 1.10 $regfile
  set_timing_derate -early -cell_check 1.10 $regfile
  set_timing_derate -late  -cell_check 1.10 $regfile
}

# A partition's timing view (write_timing_model) gives each output arc one
# delay, that of its latest path, and the early derate above then leaves it
# too late for hold. Against flat timing at FF on the final databases of
# run 012, the top read every partition output from 18 to 24 ps later than
# the netlists did, 7.6 to 10.0% of the derated arc (1,148 top loads, run
# 013), and the top's hold repair left 1,346 flat endpoints short. The views'
# early cell delay is therefore 0.95 x 0.90. The cells are found only where
# the views are loaded: flat timing reads the partitions' netlists instead.
set partition_views [get_lib_cells -quiet {*/xbar_ingress */xbar_switch}]
if {[llength $partition_views]} {
  set_timing_derate -early -cell_delay 0.855 $partition_views
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en selects capture in func and shift in shift, so each mode times only
# its own path into the scan flops
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set inputs  [get_ports {clk ring_clk rst_n ring_rst_n scan_en scan_in* clu_in_* slc_credit_* ring_in_*}]
set outputs [get_ports {scan_out* clu_credit_* clu_ready* slc_out_* slc_ready* ring_out_*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 10 $outputs

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

proc budget {way clock delay ports} {
  set_${way}_delay {*}$clock -max $delay $ports
  set_${way}_delay {*}$clock -min 0      $ports
}

set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Cluster ports, south edge
budget input  $core_clock 400 [get_ports clu_in_*]
budget output $core_clock 400 [get_ports {clu_credit_* clu_ready*}]

# Slice ports, north edge
budget input  $core_clock 550 [get_ports slc_credit_*]
budget output $core_clock 550 [get_ports {slc_out_* slc_ready*}]

# Ring, east edge
budget input  $ring_clock 2500 [get_ports ring_in_*]
budget output $ring_clock 2500 [get_ports ring_out_*]

# Scan, east edge. The tester shifts at 10 ns, and in func the chain ends
# are functional registers, so their pins are held to the cluster budget.
set scan_budget 400
if {$mode eq "shift"} {
  set scan_budget 2500
}
budget input  $core_clock $scan_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
budget output $core_clock $scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
budget input  $ring_clock $scan_budget [get_ports {scan_in[4]}]
budget output $ring_clock $scan_budget [get_ports {scan_out[4]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and ring_rst_n reach only the first stage of their xbar_sync. Bound
# that wire to one core period, and drop its hold check, since the pin has
# no clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
