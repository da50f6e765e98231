# ============================================================================
# sram_inputs.tcl : buffers at slow SRAM input pins
# ============================================================================

# The SRAM inputs allow 0.5952 ns of slew at the slow corner. The placement's
# estimates read up to 27% short of sign-off's extraction on long or weakly
# driven nets into them (run engine-route-7), so a pin whose estimated slew
# is over half its limit, or whose net spans more than 150 um, gets a buffer
# at the pin.

set block [ord::get_db_block]
estimate_parasitics -placement
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match *_CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set drivers [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"]
    if {[llength $drivers] != 1 || [string match *tie* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      continue
    }
    set pin [get_pins [$iterm getName]]
    set box [$net getTermBBox]
    set span [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
    if {[get_property $pin slew_max] <= 0.30 && $span <= 150.0} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name sram_input_buffer_$count -net_name sram_input_$count
    incr count
  }
}
utl::info FLW 926 "Buffered $count SRAM inputs."
