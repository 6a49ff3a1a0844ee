# ==============================================================================
# pdn.tcl : power grid for partitions and top
# ==============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

load_stage 2_1_floorplan.odb

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------

# A partition exposes its M6 straps as pins. The top carries the grid on up
# to M9 over the whole die.
if {$flow_level eq "cobia_xbar"} {
  define_pdn_grid -name core -voltage_domains CORE
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The ingress dropped 0.78% at a 5.4 um pitch (run 005), worst in the top row
# above the last M6 strap, where the output buffers draw through 4 um of M5.
# Its grid has half that pitch; its routing used 30% of the tracks. The
# switch dropped 0.51% with both at 5.4 um (run 007), worst over its dense
# flit input registers. On one placement of the switch, the flow's own drop
# analysis read 2.99 mV with M5 every 5.4 um and 2.30 mV every 4.05 um, and
# M6 every 2.7 um instead gained a tenth (run 008). M5 every 2.7 um took 5%
# of the switch's M3 and M5 tracks, and its global route then needed 32
# rounds where 4.05 um needed 17, so the switch's M5 straps stand every
# 4.05 um and its M6 straps every 5.4 um. The top keeps 5.4 um below its
# own M7 to M9.
set m5_pitch [dict get {xbar_ingress 2.7 xbar_switch 4.05 cobia_xbar 5.4} $flow_level]
set m6_pitch [expr {$flow_level eq "xbar_ingress" ? 2.7 : 5.4}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$flow_level eq "cobia_xbar"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
  # With M8 and M9 every 21.6 um the top dropped 3.12% (VDD) and 3.81%
  # (VSS) at the ingress supply pins (run 008). With straps added to the
  # routed top by pdngen and sign-off's own drop script on the same feed
  # points, M7 over the partitions every 5.4 um read 2.97% and 3.57%, and
  # M8 and M9 every 10.8 um on top of that 1.99% and 2.39%. M8 and M9 carry
  # no signal, so they stand every 10.8 um; M7 over the partitions, where
  # the top's vertical wires cross them, stays at 10.8 um.
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
  # pdngen places M6 to M7 and M8 to M9 cuts closer than the deck allows.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# ------------------------------------------------------------------------------
# Register file grid
# ------------------------------------------------------------------------------

# The macro supplies run on M4 across its width, so M5 straps cross them and
# reach the M6 straps above.
if {$flow_level eq "xbar_ingress"} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

# ------------------------------------------------------------------------------
# Partition grid
# ------------------------------------------------------------------------------

# Each partition exposes M6 pins. M7 straps over it join them to the top's M8.
if {$flow_level eq "cobia_xbar"} {
  define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partitions \
    -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid partition -layers {M7 M8}
}

pdngen

# ------------------------------------------------------------------------------
# Rows without a strap beside the partitions
# ------------------------------------------------------------------------------

# pdngen stops the M5 straps short of a partition's halo at the first rail
# that a via fits, so the one or two rows next to a partition's north and
# south edges keep rails that no strap reaches over the partition's width.
# Fed only from their ends, 120 um away, the top's row above the switch
# dropped 8.8% (run 007). Such row spans get a placement blockage.
proc strap_spans {net_name layer} {
  set spans {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  return $spans
}

# True when shapes of the list cross height y between x0 and x1 (or, with
# gap 0, when any shape crosses y there). With a gap, the straps must cross
# y at least that often along the span, ends included.
proc rail_fed {spans y x0 x1 {gap 12.0}} {
  set xs [list $x0 $x1]
  foreach span $spans {
    lassign $span sx0 sx1 sy0 sy1
    if {$sx0 < $x1 && $sx1 > $x0 && $sy0 <= $y && $sy1 >= $y} {
      if {$gap == 0} {
        return 1
      }
      lappend xs [expr {($sx0 + $sx1) / 2}]
    }
  }
  if {$gap == 0} {
    return 0
  }
  set xs [lsort -integer $xs]
  set widest 0
  foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
    set widest [expr {max($widest, $b - $a)}]
  }
  return [expr {$widest <= [ord::microns_to_dbu $gap]}]
}

if {$flow_level eq "cobia_xbar"} {
  set block [ord::get_db_block]
  set vdd_straps [strap_spans VDD M5]
  set vss_straps [strap_spans VSS M5]
  set vdd_rails [strap_spans VDD M2]
  set reach [ord::microns_to_dbu 3.0]
  set blocked 0
  set blocked_spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox xMax] <= $x0 || [$rbox xMin] >= $x1} {
        continue
      }
      set y0 [$rbox yMin]
      set y1 [$rbox yMax]
      if {!(($y0 >= [$box yMax] && $y0 - [$box yMax] < $reach) ||
            ($y1 <= [$box yMin] && [$box yMin] - $y1 < $reach))} {
        continue
      }
      # A row's two rails run along its bottom and top edges, and each must
      # meet a strap of its own net.
      set fed 1
      foreach y [list $y0 $y1] {
        set net [expr {[rail_fed $vdd_rails $y $x0 $x1 0] ? "vdd" : "vss"}]
        if {![rail_fed [set ${net}_straps] $y $x0 $x1]} {
          set fed 0
        }
      }
      if {!$fed} {
        set bx0 [expr {max($x0, [$rbox xMin])}]
        set bx1 [expr {min($x1, [$rbox xMax])}]
        odb::dbBlockage_create $block $bx0 $y0 $bx1 $y1
        lappend blocked_spans [list $bx0 $y0 $bx1 $y1]
        incr blocked
      }
    }
  }
  # The floorplan's tap cells in those spans go too, since nothing else can
  # stand there.
  set taps_removed 0
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach span $blocked_spans {
      lassign $span bx0 by0 bx1 by1
      if {[$box xMin] < $bx1 && [$box xMax] > $bx0 && [$box yMin] < $by1 && [$box yMax] > $by0} {
        odb::dbInst_destroy $inst
        incr taps_removed
        break
      }
    }
  }
  utl::report "rows blocked beside the partitions for want of a strap: $blocked,\
    with $taps_removed tap cells taken out"
}

write_db $flow_build/2_floorplan.odb
stage_report 2_2_pdn
