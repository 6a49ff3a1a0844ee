# ==============================================================================
# grt.tcl : global route and repair on routed parasitics
# ==============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

set ::clock_tree_built 1
load_stage 4_cts.odb

# Extraction after routing took up to 30 ps from output paths and 2 ps of
# hold at the fast corner (run 004), and hold inside a partition reads a few
# ps worse in flat timing, so repair here keeps some of that in hand.
set setup_margin 20
set hold_margin  10
# The switch's setup repair here takes about 5 s an iteration on its 52,000
# cells, since every move is routed again incrementally. With 20 ps in hand,
# 290 endpoints of the credit counters came into it after the allocator of
# run 020 (worst -6.7 ps without the margin), and 80 iterations took the
# worst from -26.7 to -18.7 ps in seven minutes; the stage had not ended
# after an hour. Its setup after routing is taken by the Vt swaps of the
# swap stage, so it keeps 5 ps in hand here.
if {$flow_level eq "xbar_switch"} {
  set setup_margin 5
}
set congestion_report $flow_build/reports/5_1_grt_congestion.rpt

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# M2 and M3 carry the cell pins and their vias, so they keep the platform's
# reduction. Above them a quarter was too much for the switch, whose demand
# fitted with 8% (GRT-0704) while 50 rounds at 25% did not converge.
set top_layer [expr {$flow_level eq "cobia_xbar" ? "M7" : "M6"}]
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.10

pin_access
global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The switch's route after repair did not converge from scratch at 50%
# utilization, with M5 straps every 2.7 or 4.05 um (run 008: 100 rounds
# each, about 1,000 new buffers), while its first route did. At 45% its
# repair is routed incrementally, on the nets that the repair changed, and
# converged in 6 rounds (run 008). The other levels are routed again in
# full.
set incremental [expr {$flow_level eq "xbar_switch"}]
if {$incremental} {
  global_route -start_incremental
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The switch went to detailed routing unrepaired in run 007, since its
# global route after repair had not converged in runs 005 and 006; it then
# missed setup by 212 ps and slew at 5,531 pins, and the repair of its ECO
# stage broke its routing (98,551 markers after the first pass). Every level
# is therefore repaired here, ahead of its only detailed route.
# A 20% slew margin here gave the switch 1,382 buffers (+6.7% area, run
# 005), and the placement estimate already repairs at 10%. The ECO stage
# repairs slew again on extracted parasitics.
# The switch's extracted wires carry more capacitance than this estimate
# gives them. On the final database of run 012, the 335 switch nets over the
# slew limit in sign-off (1,421 pins) read a median 0.761 of their extracted
# wire capacitance and 0.764 of their extracted slew here, so they passed
# this repair. With every layer's resistance and capacitance scaled by 1.3,
# the same nets read 0.989 of the wire capacitance and 1.022 of the slew
# (0.884 at the least), and at 1.5 they read 1.141 and 1.217 (1.037 at the
# least). The switch's slew is therefore repaired first on a scaled
# estimate, without margin, and the rest of the repair works on the
# platform's values. At 1.3 (run 014: 1,053 buffers on 557 nets) 54 nets
# still read over the limit after extraction (229 pins), none of which the
# scaled estimate had shown, so the scale is 1.5 (run 015: 1,971 buffers on
# 1,000 nets, utilization 57.4% after the repair, and the route ended clean
# after 17 passes). The other levels pass the slew check on extracted wires
# with the platform's values (run 012).
proc scale_wire_rc {scale} {
  global platform_dir
  set file [open $platform_dir/setRC.tcl]
  set text [read $file]
  close $file
  set count 0
  foreach {line layer resistance capacitance} [regexp -all -inline -line \
      {^set_layer_rc -layer (M[0-9]+) -resistance (\S+) -capacitance (\S+)} $text] {
    set_layer_rc -layer $layer -resistance [expr {$resistance * $scale}] \
      -capacitance [expr {$capacitance * $scale}]
    incr count
  }
  if {$count < 6} {
    error "scale_wire_rc: $count layer values found in the platform's setRC.tcl"
  }
}
set wire_scale [expr {$flow_level eq "xbar_switch" ? 1.5 : 1.0}]
if {$wire_scale != 1.0} {
  scale_wire_rc $wire_scale
  estimate_parasitics -global_routing
  utl::report "slew violators on wires scaled by $wire_scale: [sta::max_slew_violation_count]"
  repair_design -slew_margin 0 -cap_margin 0
  scale_wire_rc 1.0
  estimate_parasitics -global_routing
}

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# The top's cross-level inputs all land on port registers and the top has
# few cells of its own, so it gets a larger share of new buffers.
set hold_buffer_share [expr {$flow_level eq "cobia_xbar" ? 30 : 10}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share

# Every net is routed again from scratch on the legalized cells, except in
# the switch.
detailed_placement
if {$incremental} {
  global_route -end_incremental -congestion_report_file $congestion_report -verbose
  # The incremental route after the repair lengthens some nets: in run 015,
  # 23 pins on 7 nets read over the limit after extraction, and a global
  # route of that final netlist read them at 1.11 times their extracted slew
  # or more on the scaled wires. So slew is repaired again on the scaled
  # wires of each new route, up to four times, while a pin is over. Run 015
  # trial, one repair more: 231 pins, 97 buffers on 51 nets, 24 left after
  # its route; detailed route clean after 22 passes, 3 pins on one net over
  # the limit after extraction (run 016 sign-off, up to 321.1 ps). Run 016
  # trial, the same at eight threads with the repeat: the third repair put
  # 9 buffers on 5 nets, that net among them (401.3 ps on the scaled wires
  # before it), and left no pin over.
  if {$wire_scale != 1.0} {
    scale_wire_rc $wire_scale
    estimate_parasitics -global_routing
    set left [sta::max_slew_violation_count]
    utl::report "slew violators on scaled wires after the incremental route: $left"
    for {set pass 2} {$left && $pass <= 5} {incr pass} {
      global_route -start_incremental
      repair_design -slew_margin 0 -cap_margin 0
      detailed_placement
      global_route -end_incremental -congestion_report_file $congestion_report -verbose
      estimate_parasitics -global_routing
      set left [sta::max_slew_violation_count]
      utl::report "slew violators on scaled wires after repair $pass: $left"
    }
    scale_wire_rc 1.0
  }
} else {
  global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose
}
check_placement -verbose
estimate_parasitics -global_routing

write_db $flow_build/5_1_grt.odb
stage_report 5_1_grt 20
slack_report 5_1_grt
clock_report 5_1_grt
