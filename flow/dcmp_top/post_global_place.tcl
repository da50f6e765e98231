# ============================================================================
# post_global_place.tcl : far-strip registers to their columns, legalize, scan
# ============================================================================

# The far-strip registers move first, so that the chains are stitched by
# their final location
source $::env(FAR_REGISTERS_TCL)

# Global placement leaves cells inside the engine cluster, where no row is,
# on nets that cross it. Repair ran on those positions and missed their long
# wires once legalized: the dispatcher's commit path read -4.63 ns, with two
# gates of drive 1 and 2 on 0.32 pF each (run top-place-6). Legal positions
# before the repair let it see the wires as they are.
detailed_placement
source $::env(SCAN_STITCH_TCL)
