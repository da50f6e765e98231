# ============================================================================
# fences.tcl : far-strip head and return registers at the channel ends
# ============================================================================

# Each engine reaches the history strip on its far side around the engine
# cluster, through the west column (u_engine0 and 2) or the east vertical
# channel (u_engine1 and 3), since the engines block Metal1 to Metal5. The
# engine's head registers for that strip and its return register from it are
# held by an inclusive region at the end of the far strip's channel, so that
# placement and repair see the route that the wires must take. Without them
# the placer put these registers beside the engines and the global router
# ran their wires through the engines' edge cells (run top-route-1).

set block [ord::get_db_block]
set core  [$block getCoreArea]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

# Engine cluster and the history strips
set engines {}
set strip_y {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box    [$inst getBBox]
  if {$master eq "dcmp_engine"} {
    lappend engines [$inst getName]
    lappend engine_x0 [$box xMin]
    lappend engine_x1 [$box xMax]
    lappend engine_y0 [$box yMin]
    lappend engine_y1 [$box yMax]
  } elseif {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend strip_y [list [$box yMin] [$box yMax]]
  } elseif {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    lappend reorder_x0 [$box xMin]
  }
}
if {[llength $engines] != 4 || [llength $strip_y] != 8} {
  utl::error FLW 930 "fences.tcl: expected 4 engines and 8 history banks."
}
# The floorplan's macro halo (MACRO_PLACE_HALO), which the place stage no
# longer sees
set halo [dbu 10.0]
set cluster_x0 [tcl::mathfunc::min {*}$engine_x0]
set cluster_x1 [tcl::mathfunc::max {*}$engine_x1]
set cluster_y0 [tcl::mathfunc::min {*}$engine_y0]
set cluster_y1 [tcl::mathfunc::max {*}$engine_y1]
set south_top  [tcl::mathfunc::min {*}[lmap s $strip_y {lindex $s 1}]]
set north_low  [tcl::mathfunc::max {*}[lmap s $strip_y {lindex $s 0}]]
set reorder_x  [tcl::mathfunc::min {*}$reorder_x0]

# Each region spans the column's width and runs between the two strips. It
# keeps twice the halo from every macro. Global placement takes the area of
# all fixed cells of the die (283,716 um2) off each region's own area, so a
# region of a third of the column's height had a negative utilization and
# placement diverged (GPL-0305); the whole column leaves it about 260,000 um2,
# and wire length pulls the registers toward the far strip's channel.
set gap   [expr {2 * $halo}]
set west  [list [$core xMin] [expr {$cluster_x0 - $gap}]]
set east  [list [expr {$cluster_x1 + $gap}] [expr {$reorder_x - $gap}]]
set rows  [list [expr {$south_top + $gap}] [expr {$north_low - $gap}]]

# Engine, column and far strip (0 north, 1 south)
set plan [list \
  {0 west 1} \
  {1 east 1} \
  {2 west 0} \
  {3 east 0}]

foreach entry $plan {
  lassign $entry engine column strip
  set name far_strip_$engine
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [set $column] x0 x1
  lassign $rows y0 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set prefixes [list \
    "u_history.g_engine\[$engine\].g_head\[$strip\]." \
    "u_history.g_return\[$engine\].g_strip\[$strip\]."]
  set count 0
  foreach inst [$block getInsts] {
    # Instance names keep the netlist's escapes before brackets
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $inst_name] == 0} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count < 100} {
    utl::error FLW 931 "fences.tcl: region $name holds only $count cells."
  }
  utl::info FLW 932 [format "Region %s: %d cells in (%.1f %.1f) (%.1f %.1f)" $name $count \
    [um $x0] [um $y0] [um $x1] [um $y1]]
}
