# ============================================================================
# rows.tcl : row cutting around macros with halo
# ============================================================================

# The kit has no tap or end cells, so only the rows under macros and their
# halos are removed; the halo is the keep-out for cells and repair buffers.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
