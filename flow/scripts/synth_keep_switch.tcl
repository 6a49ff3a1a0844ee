# ==============================================================================
# synth_keep_switch.tcl : switch registers that synthesis must not merge
# ==============================================================================

# The credit-available vector has one copy for the allocator and one for the
# south pins. Merged, one flop would drive both through a long buffer tree.
yosys proc
setattr -set keep 1 switch_credit/w:credit_avail_q %ci1 {t:$dff} %i
setattr -set keep 1 switch_credit/w:port_avail_q %ci1 {t:$dff} %i
