# ============================================================================
# rows.tcl : placement rows around macros, engines and the keep-out
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/rows.tcl

# Remove the row pieces inside a box, keeping those left and right of it
proc remove_rows_in {x0 y0 x1 y1} {
  set block    [ord::get_db_block]
  set min_dbu  [ord::microns_to_dbu 40.0]
  set removed  0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site   [$row getSite]
    set width  [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    set row_y  [$box yMin]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    odb::dbRow_destroy $row
    incr removed
    set left_sites [expr {($x0 - $row_x0) / $width}]
    if {$left_sites * $width >= $min_dbu} {
      odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $left_sites $width
    }
    set right_x [expr {$row_x0 + int(ceil(double($x1 - $row_x0) / $width)) * $width}]
    set right_sites [expr {($row_x1 - $right_x) / $width}]
    if {$right_sites * $width >= $min_dbu} {
      odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $width
    }
  }
  return $removed
}

# The 40 um channels between the engines carry wires only. A row there would
# have no TopMetal1 strap to join, because the top's straps avoid the engines.
set cluster_x0 {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "dcmp_engine"} {
    set box [$inst getBBox]
    lappend cluster_x0 [$box xMin]
    lappend cluster_x1 [$box xMax]
    lappend cluster_y0 [$box yMin]
    lappend cluster_y1 [$box yMax]
  }
}
set halo_dbu [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]

# The TopMetal1 straps stop short of the engines' obstruction, so the first
# rail past the halo on the north and south sides had no via and was fed
# from its ends only, across the 2.7 mm of the cluster (61 mV of VSS drop along the engine rows'
# outer edges, run top-route-4). One more row is cut on those sides.
set row_dbu [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
set cluster_rows [remove_rows_in \
  [expr {[tcl::mathfunc::min {*}$cluster_x0] - $halo_dbu}] \
  [expr {[tcl::mathfunc::min {*}$cluster_y0] - $halo_dbu - $row_dbu}] \
  [expr {[tcl::mathfunc::max {*}$cluster_x1] + $halo_dbu}] \
  [expr {[tcl::mathfunc::max {*}$cluster_y1] + $halo_dbu + $row_dbu}]]

# No rows in the fuse keep-out, the only placement blockage so far
set keepout_rows 0
foreach blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  incr keepout_rows [remove_rows_in [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

puts "Rows cut: $cluster_rows in the engine cluster, $keepout_rows in the keep-out"
