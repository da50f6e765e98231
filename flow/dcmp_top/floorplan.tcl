# ============================================================================
# floorplan.tcl : scan flip-flops and the fuse bank keep-out
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Fuse bank keep-out at the north-east corner
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]

# Square of a fifth of the die height, rounded up to the site width
set site_dbu  [ord::microns_to_dbu 0.48]
set side      [expr {int(ceil(([$die dy] / 5.0) / $site_dbu)) * $site_dbu}]
set keepout_x [expr {[$die xMax] - $side}]
set keepout_y [expr {[$die yMax] - $side}]
set keepout   [list $keepout_x $keepout_y [$die xMax] [$die yMax]]

# No cells
odb::dbBlockage_create $block {*}$keepout

# No wires or straps on any metal layer
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}

puts [format "Keep-out: %.2f um square at (%.2f %.2f)" [ord::dbu_to_microns $side] \
  [ord::dbu_to_microns $keepout_x] [ord::dbu_to_microns $keepout_y]]
