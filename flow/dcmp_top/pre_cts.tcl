# ============================================================================
# pre_cts.tcl : SRAM clock pins off the tree, then the clk_core trunk
# ============================================================================

source $::env(SRAM_CLOCK_TCL)
sram_clock_detach

# The trunk around the engine cluster, its taps, and the tree builder's nets
source $::env(CLOCK_TRUNK_TCL)
clock_trunk_build
