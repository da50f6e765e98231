# ============================================================================
# post_global_place.tcl : far-strip registers to their columns, then scan
# ============================================================================

# The far-strip registers move first, so that the chains are stitched by
# their final location
source $::env(FAR_REGISTERS_TCL)
source $::env(SCAN_STITCH_TCL)
