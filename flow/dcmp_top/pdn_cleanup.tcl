# ============================================================================
# pdn_cleanup.tcl : remove the build-time engine obstructions
# ============================================================================

foreach obstruction $::dcmp_engine_obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "Removed [llength $::dcmp_engine_obstructions] TopMetal1 obstructions over the engines"
