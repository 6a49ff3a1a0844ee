# ==============================================================================
# synth.mk : synthesis settings shared by every level
# ==============================================================================

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# LVT comes first because the first Vt gives the flops and clock buffers.
export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

# The stock full and half adder cells map slowly at this size, so the
# adder map is left empty and ABC sees the whole carry logic.
export ADDER_MAP_FILE       =
export SYNTH_ARGS           = -noabc
export ABC_AREA             = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_REPEATABLE_BUILD = 1

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

export NUM_CORES            = 8
