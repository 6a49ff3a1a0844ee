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
# switch keeps 5.4 um, since its M4 and M5 are over 60% used.
set strap_pitch [expr {$flow_level eq "xbar_ingress" ? 2.7 : 5.4}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$flow_level eq "cobia_xbar"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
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

write_db $flow_build/2_floorplan.odb
stage_report 2_2_pdn
