# ==============================================================================
# synth_keep_top.tcl : top registers that synthesis must not merge
# ==============================================================================

# Each slc_ready pin has its own register beside the pin. Merged, one flop
# would drive all eight north pins. The register is split into single bits
# before they are kept, because wreduce folds the bits of one multi-bit flop
# with equal inputs whatever its attributes.
yosys proc
simplemap cobia_xbar/w:slc_ready_q %ci1 {t:$dff} %i
setattr -set keep 1 cobia_xbar/w:slc_ready_q %ci1 {t:$_DFF_P_} %i
