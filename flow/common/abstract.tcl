# ============================================================================
# abstract.tcl : block LEF and one-corner Liberty view
# ============================================================================

# One session per corner: with several corners loaded, write_timing_model
# gives every view the slow corner's clock-to-output and hides hold at the top.
set corner $::env(ABSTRACT_CORNER)
set name   $::env(DESIGN_NAME)
set out    $::env(ABSTRACT_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# The flow's constraints, with the scan controls free so that the view keeps
# the scan arcs, and without a driver on the clock port
set ::env(ABSTRACT_VIEW) 1
set routed [expr {[string match 6_* $::env(ABSTRACT_SOURCE)] || $::env(ABSTRACT_SOURCE) eq "eco"}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed views carry the tree and extracted wires, earlier ones estimates
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
write_abstract_lef -bloat_occupied_layers $out/$name.lef

# The fuse keep-out at the die's north-east corner stays free on every layer
# for the chip, so each layer's obstruction over the whole die is cut into two
# rectangles round it
set block [ord::get_db_block]
set die   [$block getDieArea]
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout $box
  }
}
if {$keepout ne ""} {
  set microns [lmap value [list [$die xMax] [$die yMax] [$keepout xMin] [$keepout yMin]] {ord::dbu_to_microns $value}]
  lassign $microns width height left bottom
  set handle [open $out/$name.lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set cut 0
  set written {}
  foreach line $lines {
    if {[regexp {^\s*RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;} $line -> right top] &&
        abs($right - $width) < 1e-3 && abs($top - $height) < 1e-3} {
      lappend written "     RECT  0 0 $width $bottom ;" "     RECT  0 $bottom $left $height ;"
      incr cut
    } else {
      lappend written $line
    }
  }
  if {$cut == 0} {
    error "abstract.tcl: no obstruction over the whole die to cut round the keep-out"
  }
  set handle [open $out/$name.lef w]
  puts -nonewline $handle [join $written "\n"]
  close $handle
  puts "abstract.tcl: keep-out $left $bottom to $width $height left free on $cut layers"
}
