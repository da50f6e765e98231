# ============================================================================
# report_place.tcl : placed top figures, slow corner, func mode
# ============================================================================
#
# SDC_MODE=func PLACED_ODB=X.odb openroad -no_init -exit flow/dcmp_top/report_place.tcl
# with the ORFS environment of the level (PLATFORM_DIR, SLOW_LIB_FILES, SDC_FILE).

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
proc um {dbu} { return [format %.2f [ord::dbu_to_microns $dbu]] }

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

foreach clock {clk_core clk_egress} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack]
  set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  puts "figure setup_wns_${clock}_ns $slack"
}
report_tns
report_checks -path_group clk_core   -format end -group_path_count 10
report_checks -path_group clk_egress -format end -group_path_count 5
report_checks -path_group clk_core   -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts [format "figure placed_cells %d" $cells]
puts [format "figure cell_area_um2 %.0f" $cell_area]
puts [format "figure macro_area_um2 %.0f" $macro_area]
puts [format "figure utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "figure cell_utilization_outside_macros_pct %.1f" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# ----------------------------------------------------------------------------
# Channels and keep-out clearance
# ----------------------------------------------------------------------------

set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set boxes [$inst getName] [$inst getBBox]
  }
}
set engine0 [dict get $boxes u_engine0]
set engine1 [dict get $boxes u_engine1]
set engine2 [dict get $boxes u_engine2]
puts "figure engine_column_gap_um [um [expr {[$engine1 xMin] - [$engine0 xMax]}]]"
puts "figure engine_row_gap_um [um [expr {[$engine0 yMin] - [$engine2 yMax]}]]"

set north_strip_y [$core yMax]
set south_strip_y [$core yMin]
dict for {name box} $boxes {
  if {[string match *u_history* $name]} {
    if {[$box yMin] > [$engine0 yMax]} {
      set north_strip_y [expr {min($north_strip_y, [$box yMin])}]
    } else {
      set south_strip_y [expr {max($south_strip_y, [$box yMax])}]
    }
  }
}
puts "figure north_channel_um [um [expr {$north_strip_y - [$engine0 yMax]}]]"
puts "figure south_channel_um [um [expr {[$engine2 yMin] - $south_strip_y}]]"

# Keep-out: the placement blockage at the die's north-east corner
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set keepout [$blockage getBBox]
  if {[$keepout xMax] == [$die xMax] && [$keepout yMax] == [$die yMax]} {
    puts "figure keepout_um [um [$keepout getDX]] x [um [$keepout getDY]]"
    set nearest 1e12
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set dx [expr {max(0, [$keepout xMin] - [$box xMax])}]
      set dy [expr {max(0, [$keepout yMin] - [$box yMax])}]
      if {[$box xMax] > [$keepout xMin] && [$box yMax] > [$keepout yMin]} {
        puts "error: [$inst getName] lies in the keep-out"
      }
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    puts "figure keepout_clearance_um [um [expr {int($nearest)}]]"
  }
}
