# ==============================================================================
# cts_repair_xbar_switch.tcl : the switch's setup repair after its tree
# ==============================================================================
# Sourced by cts.tcl in place of its default repair.

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
