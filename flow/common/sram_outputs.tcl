# ============================================================================
# sram_outputs.tcl : buffers on long SRAM output nets
# ============================================================================

# An SRAM output may drive 64 fF, which the extracted wire at the slow corner
# reaches on about 300 um, while the estimates before routing show less. A
# capture flop more than 150 um from its pin therefore gets a buffer at the
# pin.

set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] <= 150.0} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm && [$load isInputSignal]} {
        lappend loads [get_pins [$load getName]]
      }
    }
    lassign [$iterm getAvgXY] ok x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name sram_output_buffer_$count -net_name sram_output_$count
    incr count
  }
}
utl::info FLW 925 "Buffered $count SRAM outputs with distant loads."
