# ============================================================================
# post_global_place.tcl : far-strip registers to their columns, legalize, scan
# ============================================================================

# Global placement's own result, for a rerun of the steps below
write_db $::env(RESULTS_DIR)/3_3_place_gp_global.odb

# The far-strip registers move and the nets across the cluster are led
# round it first, so that the chains are stitched by their final location
source $::env(FAR_REGISTERS_TCL)
source $::env(DETOURS_TCL)

# Global placement can leave cells over the engine cluster, where no row
# is, on nets that cross it; legalized only after the repair, their wires
# would be judged at positions that they do not keep. Legal positions
# before the repair let it see the wires as they are.
detailed_placement
source $::env(SCAN_STITCH_TCL)
