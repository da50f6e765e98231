# ============================================================================
# pdn.tcl : engine power grid, TopMetal1 pins
# ============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The straps on the highest supply layer (TopMetal1) are the engine's supply
# pins; the top joins them from its TopMetal2 straps, so they run the full
# height of the block.
set pin_layer [lindex $::env(SUPPLY_LAYERS) end]
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
add_pdn_stripe -grid core -layer Metal1     -width 0.44 -followpins
add_pdn_stripe -grid core -layer $pin_layer -width 4.00 -pitch 50.40 -offset 12.00 \
  -spacing 8.00 -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $pin_layer]

# SRAM grid
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Metal5
# straps cross them every 20 um, so the short VDD! pins beside the address
# pins are crossed too, and TopMetal1 picks the straps up.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -grid_over_boundary \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 20.00 -offset 3.00 -spacing 2.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $pin_layer]
