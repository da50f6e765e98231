# ============================================================================
# post_place.tcl : supply pins of cells added during placement
# ============================================================================

# Port, repair and scan buffers are created after the power grid, so their
# supply pins are joined by the grid's global connection rules here.
global_connect
