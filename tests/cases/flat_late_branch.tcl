# ============================================================================
# flat_late_branch.tcl : clock branches into u_ingress_2 made 300 ps late
# ============================================================================

# Sourced by scripts/flat_timing.tcl after the constraints. The wires from
# the top's clk and ring_clk drivers to the first cells inside the copy are
# given 300 ps, which stands for top branches that were never balanced.

set late_copy  u_ingress_2
set late_delay 300

foreach clock_pin {clk ring_clk} {
  set outside [get_nets -of_objects [get_pins $late_copy/$clock_pin]]
  set drivers [lmap port [get_ports -quiet -of_objects $outside] {get_full_name $port}]
  foreach pin [get_pins -of_objects $outside] {
    if {![$pin is_hierarchical] && [$pin is_driver]} {
      lappend drivers [get_full_name $pin]
    }
  }

  set loads {}
  foreach pin [get_pins -of_objects [get_nets $late_copy/$clock_pin]] {
    if {![$pin is_hierarchical] && [$pin is_load]} {
      lappend loads [get_full_name $pin]
    }
  }

  if {[llength $drivers] != 1 || ![llength $loads]} {
    error "[llength $drivers] drivers and [llength $loads] loads on the $clock_pin branch into $late_copy"
  }
  set_assigned_delay -net -from $drivers -to $loads $late_delay
  puts "Late branch: $late_delay ps on $clock_pin from $drivers to [llength $loads] cells in $late_copy"
}
