# ============================================================================
# pdn.tcl : dcmp_top power grid
# ============================================================================

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid: Metal1 rails, vertical TopMetal1, horizontal TopMetal2
# ----------------------------------------------------------------------------

# The top's TopMetal1 straps must stay out of the engines, whose own grid is on
# that layer. pdngen cuts straps at block obstructions, so each engine and its
# halo gets one on TopMetal1 for the build, and pdn_cleanup.tcl removes them.
set block [ord::get_db_block]
set topmetal1 [[[ord::get_db] getTech] findLayer TopMetal1]
set engine_halo [ord::microns_to_dbu 10.0]
set ::dcmp_engine_obstructions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcmp_engine"} {
    set box [$inst getBBox]
    lappend ::dcmp_engine_obstructions [odb::dbObstruction_create $block $topmetal1 \
      [expr {[$box xMin] - $engine_halo}] [expr {[$box yMin] - $engine_halo}] \
      [expr {[$box xMax] + $engine_halo}] [expr {[$box yMax] + $engine_halo}]]
  }
}

define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2

# TopMetal2 straps are 6 um wide, so TM2.bR asks 5 um to every line beside
# them. Pairs spaced 19 um apart keep that with room for the via arrays.
add_pdn_stripe -grid top -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0 -spacing 33.8
add_pdn_stripe -grid top -layer TopMetal2 -width 6.0 -pitch 50.0 -offset 10.0 -spacing 19.0 \
  -extend_to_boundary

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Engines: their TopMetal1 pins under the top's TopMetal2
# ----------------------------------------------------------------------------

define_pdn_grid -name engines -macro -cells dcmp_engine -halo {10 10 10 10} \
  -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid engines -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM banks: Metal5 across their Metal4 supply pins, up to TopMetal1
# ----------------------------------------------------------------------------

define_pdn_grid -name banks -macro -halo {10 10 10 10} -grid_over_boundary -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
add_pdn_stripe -grid banks -layer Metal5 -width 3.0 -pitch 24.0 -offset 6.0 -spacing 9.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
