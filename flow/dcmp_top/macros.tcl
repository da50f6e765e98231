# ============================================================================
# macros.tcl : engine, history and reorder placement from the data flow
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die_y   [um [$die yMax]]

# Site and row grid
set site_width 0.48
set row_height 3.78
proc snap_x {value} {
  global core_x0 site_width
  return [expr {$core_x0 + floor(($value - $core_x0) / $site_width + 1e-6) * $site_width}]
}
proc snap_y {value} {
  global core_y0 row_height
  return [expr {$core_y0 + floor(($value - $core_y0) / $row_height + 1e-6) * $row_height}]
}

# Floorplan sizes (um)
set west_column     550.0
set engine_gap      40.0
set bank_channel    396.0
set bank_gap        10.0
set reorder_gap     80.0
set reorder_middle  300.0
set halo_x          [lindex $::env(MACRO_PLACE_HALO) 0]

# ----------------------------------------------------------------------------
# Macros by master
# ----------------------------------------------------------------------------

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set engines  [instances_of dcmp_engine]
set history  [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set reorder  [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist]
if {$engines ne {u_engine0 u_engine1 u_engine2 u_engine3}} {
  error "macros.tcl: expected u_engine0 to u_engine3, found {$engines}"
}
if {[llength $history] != 8 || [llength $reorder] != 4} {
  error "macros.tcl: expected 8 history and 4 reorder banks, found [llength $history] and [llength $reorder]"
}

proc master_size {inst_name} {
  set master [[[ord::get_db_block] findInst $inst_name] getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [master_size [lindex $engines 0]] engine_w engine_h
lassign [master_size [lindex $history 0]] history_w history_h
lassign [master_size [lindex $reorder 0]] reorder_w reorder_h

proc place {inst_name x y orientation} {
  place_macro -macro_name $inst_name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $inst_name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# History strips: banks 0 to 3 north with pins south, 4 to 7 south with pins north
# ----------------------------------------------------------------------------

set strip_x0 [snap_x [expr {$core_x0 + $west_column}]]
set north_y  [snap_y [expr {$core_y1 - $history_h}]]
set south_y  $core_y0
for {set bank 0} {$bank < 4} {incr bank} {
  set x [snap_x [expr {$strip_x0 + $bank * ($history_w + $bank_gap)}]]
  place [lindex $history $bank] $x $north_y R0
  place [lindex $history [expr {$bank + 4}]] $x $south_y MX
}

# ----------------------------------------------------------------------------
# Engine cluster: u_engine0 and 1 north (R0), u_engine2 and 3 south (MX)
# ----------------------------------------------------------------------------

set cluster_x0 [snap_x [expr {$core_x0 + $west_column + $halo_x}]]
set cluster_x1 [snap_x [expr {$cluster_x0 + $engine_w + $engine_gap}]]
set engine_south_y [snap_y [expr {$south_y + $history_h + $bank_channel}]]
set engine_north_y [snap_y [expr {$engine_south_y + $engine_h + $engine_gap}]]

place u_engine0 $cluster_x0 $engine_north_y R0
place u_engine1 $cluster_x1 $engine_north_y R0
place u_engine2 $cluster_x0 $engine_south_y MX
place u_engine3 $cluster_x1 $engine_south_y MX

# ----------------------------------------------------------------------------
# East column: reorder banks in two face-to-face pairs around the egress pins
# ----------------------------------------------------------------------------

# Flush with the core edge, so that no row narrower than a strap pitch is left
set east_x [snap_x [expr {$core_x1 - $reorder_w}]]
set middle_y [expr {$die_y / 2.0}]
set pair_a_top [snap_y [expr {$middle_y - $reorder_middle / 2.0 - $reorder_h}]]
set pair_b_low [snap_y [expr {$middle_y + $reorder_middle / 2.0}]]

place [lindex $reorder 0] $east_x [snap_y [expr {$pair_a_top - $reorder_gap - $reorder_h}]] MX
place [lindex $reorder 1] $east_x $pair_a_top R0
place [lindex $reorder 2] $east_x $pair_b_low MX
place [lindex $reorder 3] $east_x [snap_y [expr {$pair_b_low + $reorder_h + $reorder_gap}]] R0

# ----------------------------------------------------------------------------
# Resulting channels
# ----------------------------------------------------------------------------

set engine_x1 [expr {$cluster_x1 + $engine_w}]
puts [format "Floorplan: engine row gap %.2f, column gap %.2f um" \
  [expr {$engine_north_y - $engine_south_y - $engine_h}] [expr {$cluster_x1 - $cluster_x0 - $engine_w}]]
puts [format "Floorplan: north channel %.2f, south channel %.2f um" \
  [expr {$north_y - $engine_north_y - $engine_h}] [expr {$engine_south_y - $south_y - $history_h}]]
puts [format "Floorplan: west column %.2f, east vertical channel %.2f um" \
  [expr {$cluster_x0 - $core_x0}] [expr {$east_x - $engine_x1}]]
