# ============================================================================
# pre_cts.tcl : the clk_core trunk, its taps and the tree builder's nets
# ============================================================================

# The SRAM clock pins stay on clk_core and get taps of their own from the
# trunk, balanced to lead their registers (clock_trunk.tcl)
source $::env(CLOCK_TRUNK_TCL)
clock_trunk_build
