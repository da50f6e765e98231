# ============================================================================
# pre_cts.tcl : SRAM clock pins off the register tree
# ============================================================================

source $::env(SRAM_CLOCK_TCL)
sram_clock_detach
