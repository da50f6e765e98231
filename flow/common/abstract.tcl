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

# write_timing_model counts a clock port's driving cell into every arc, so
# a constraint file that drives one stops the view
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set view_sdc [file join $out ${name}_$corner.sdc]
write_sdc -no_timestamp $view_sdc
set handle [open $view_sdc]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_driving_cell\s.*\[get_ports (?:\{([^\}]*)\}|([^\s\]]+))\]} $line -> braced bare]} {
    foreach port [concat $braced $bare] {
      if {$port in $clock_ports} {
        close $handle
        error "abstract.tcl: clock port $port has a driving cell in the view's constraints ($view_sdc)"
      }
    }
  }
}
close $handle

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Routed views carry the tree and this corner's wires as sign-off times
# them: sign-off's own SPEF of the corner where ABSTRACT_SPEF_DIR gives it,
# else OpenRCX with the capacitance unit scaled as sign-off scales it
# (corner:scale in ABSTRACT_CORNER_CAPACITANCE, as the ECO stage does).
# Extraction alone annotates nothing: the timer sees the wires only once
# the SPEF is read.
if {$routed} {
  set_propagated_clock [all_clocks]
  if {[info exists ::env(ABSTRACT_SPEF_DIR)] && $::env(ABSTRACT_SPEF_DIR) ne ""} {
    set spef [glob -nocomplain -directory $::env(ABSTRACT_SPEF_DIR) ${corner}_*.spef]
    if {[llength $spef] != 1} {
      error "abstract.tcl: [llength $spef] sign-off SPEF files of the $corner corner in $::env(ABSTRACT_SPEF_DIR), not 1"
    }
    set spef [lindex $spef 0]
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef $spef
    sta::set_path_divider /
  } else {
    set scale ""
    foreach entry $::env(ABSTRACT_CORNER_CAPACITANCE) {
      lassign [split $entry :] listed factor
      if {$listed eq $corner} {
        set scale $factor
      }
    }
    if {$scale eq ""} {
      error "abstract.tcl: ABSTRACT_CORNER_CAPACITANCE ($::env(ABSTRACT_CORNER_CAPACITANCE)) has no scale for $corner"
    }
    set spef [file join $out ${name}_$corner.spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef.nominal
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef.nominal > $spef
    file delete $spef.nominal
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $spef} found] || $found != 1} {
      error "abstract.tcl: the capacitance unit of $spef was not set to $scale pF"
    }
    read_spef $spef
  }

  # A driver that the SPEF leaves out would be timed with no wire at all.
  # Unused SRAM outputs and dummy clock loads drive nothing and have none.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set bare {}
  foreach line [split $report "\n"] {
    set driver [string trim $line]
    if {$driver eq "" || [string match Found* $driver]} {
      continue
    }
    set net ""
    if {[set pin [get_pins -quiet $driver]] ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $driver] ne ""} {
      set net [get_nets -quiet $driver]
    } else {
      lappend bare $driver
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend bare $driver
    }
  }
  if {[llength $bare]} {
    error "abstract.tcl: $spef leaves [llength $bare] loaded drivers without parasitics, first [lindex $bare 0]"
  }
  puts "abstract.tcl: $corner wires from $spef, every loaded driver annotated"
} else {
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set lib $out/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner $lib
write_abstract_lef -bloat_occupied_layers $out/$name.lef

# Insertion delay of each clock as the view gives it, for the run records
set handle [open $lib]
set text [read $handle]
close $handle
foreach type {max_clock_tree_path min_clock_tree_path} {
  set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} $type]
  foreach {match value} [regexp -all -inline $pattern $text] {
    puts "abstract.tcl: $corner $type $value ns"
  }
}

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
