# ============================================================================
# pins.tcl : top-level pin placement by side
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]

# Place a list of bit names in a row along one side, centred on centre_um
proc place_pin_row {names side layer centre_um pitch_um} {
  set die   [[ord::get_db_block] getDieArea]
  set die_x [ord::dbu_to_microns [$die xMax]]
  set die_y [ord::dbu_to_microns [$die yMax]]
  set first [expr {round(($centre_um - $pitch_um * ([llength $names] - 1) / 2.0) / $pitch_um) * $pitch_um}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $pitch_um}]
    switch $side {
      west  { set location [list 0.0 $along];     set size {1.00 0.30} }
      east  { set location [list $die_x $along];  set size {1.00 0.30} }
      south { set location [list $along 0.0];     set size {0.30 1.00} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# Bit names of a port, least significant bit first
proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------------
# West edge: ingress, clk_core and rst_core_n, centred on the engine cluster
# ----------------------------------------------------------------------------

set west_names [concat \
  [port_bits ingress_tdata*] [port_bits ingress_tkeep*] \
  [list clk_core rst_core_n] \
  [port_bits ingress_tlast] [port_bits ingress_tuser*] \
  [port_bits ingress_tvalid] [port_bits ingress_tready]]
place_pin_row $west_names west Metal3 [expr {$die_y / 2.0}] 3.36

# ----------------------------------------------------------------------------
# East edge: egress, clk_egress and rst_egress_n, between the reorder pairs
# ----------------------------------------------------------------------------

set east_names [concat \
  [port_bits egress_tdata*] [port_bits egress_tkeep*] \
  [list clk_egress rst_egress_n] \
  [port_bits egress_tlast] [port_bits egress_tuser*] \
  [port_bits egress_tvalid] [port_bits egress_tready]]
place_pin_row $east_names east Metal3 [expr {$die_y / 2.0}] 3.36

# ----------------------------------------------------------------------------
# South edge: scan, engine and clk_core chains west, the clk_egress chain east
# ----------------------------------------------------------------------------

set core_chains {}
foreach chain {0 1 2 3 4 5 6 7 8 9} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_row [concat scan_en scan_mode $core_chains] south Metal2 130.0 7.68
place_pin_row [list "scan_in\[10\]" "scan_out\[10\]"] south Metal2 [expr {$die_x - 200.0}] 7.68

# ----------------------------------------------------------------------------
# Every port placed exactly once
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins.tcl: port [$bterm getName] has no side"
  }
}
