# ============================================================================
# macros.tcl : engine SRAM placement from the data flow
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set site  [expr {[[lindex [$block getRows] 0] getSpacing] / double($dbu)}]

proc find_macro {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Expected one instance of $master_name, found [llength $found]."
  }
  return [lindex $found 0]
}

proc on_site {value origin site} {
  return [expr {$origin + floor(($value - $origin) / $site + 1e-6) * $site}]
}

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Input FIFO
# It lies along the port edge in R0, so its pins on the lower edge face the
# parser; the west ports keep a span of their own beside it.
set fifo        [find_macro $block RM_IHPSG13_2P_256x32_c2_bm_bist]
set fifo_height [expr {[[$fifo getMaster] getHeight] / double($dbu)}]
set fifo_x      [on_site [expr {$core_lx + $::env(PORT_WEST_SPAN)}] $core_lx $site]
set fifo_y      [expr {$core_uy - $fifo_height}]
place_macro -macro_name [$fifo getName] -location [list $fifo_x $fifo_y] -orientation R0

# Window
# It lies along the south edge in MX, with its pins facing the copy unit, at
# the east end below the history write and reorder ports.
set window       [find_macro $block RM_IHPSG13_2P_512x32_c2_bm_bist]
set window_width [expr {[[$window getMaster] getWidth] / double($dbu)}]
set window_x     [on_site [expr {$core_ux - $window_width}] $core_lx $site]
place_macro -macro_name [$window getName] -location [list $window_x $core_ly] -orientation MX

foreach inst [list $fifo $window] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
