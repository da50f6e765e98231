# ============================================================================
# clock_floorplan_report.tcl : clock tree and floorplan figures of a level
# ============================================================================

# CHECK_ODB names the final database and CHECK_ENVIRONMENT the level's
# orfs.env. CHECK_SPEF may name the slow-corner sign-off parasitics; without
# it the database is extracted into CHECK_OUT, or estimated with
# CHECK_ESTIMATE set to placement on a database that is not routed yet.
source [file join [file dirname [info script]] timing_session.tcl]

set channel_limit     40.0
set keepout_fraction  0.2
set sram_lead_min     0.8
set sram_lead_max     1.0
set sram_slew_limit   0.2
set engine_master     dcmp_engine
set failures          0

proc result {passed name detail} {
  puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

# Gap between two boxes in um, negative where they overlap
proc box_distance {box x1 y1 x2 y2} {
  set dx [expr {max($x1 - [$box xMax], [$box xMin] - $x2)}]
  set dy [expr {max($y1 - [$box yMax], [$box yMin] - $y2)}]
  if {$dx < 0 && $dy < 0} {
    return [microns [expr {max($dx, $dy)}]]
  }
  return [microns [expr {hypot(max($dx, 0), max($dy, 0))}]]
}

# Closest segment or via of a routed net whose bounding box reaches the box
proc wire_distance {wire x1 y1 x2 y2} {
  set nearest 1e9
  set paths [odb::new_dbWirePathItr]
  set path  [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $paths $wire
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      set nearest [expr {min($nearest, [box_distance $box $x1 $y1 $x2 $y2])}]
    }
  }
  odb::delete_dbWirePathShape $shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  return $nearest
}

read_level $::env(CHECK_ODB) 1
set block [ord::get_db_block]
set level [$block getName]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

if {[info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE) ne ""} {
  puts "note: clock figures from the $::env(CHECK_ESTIMATE) estimate, not from extraction"
  if {$::env(CHECK_ESTIMATE) eq "placement"} {
    estimate_placement
  } else {
    estimate_global_routing
  }
  read_constraints
} else {
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    set spef $::env(CHECK_SPEF)
  } else {
    set folder [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : [pwd]}]
    file mkdir $folder
    set spef [file join $folder clock_floorplan_[file rootname [file tail $::env(CHECK_ODB)]].spef]
    extract_signoff_spef $spef
  }
  read_signoff_spef $spef
  read_constraints
  read_signoff_spef $spef
}

puts "$level: [file normalize $::env(CHECK_ODB)], slow corner, func mode"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [box_area $core]
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set x1 [expr {max([$box xMin], [$core xMin])}]
    set y1 [expr {max([$box yMin], [$core yMin])}]
    set x2 [expr {min([$box xMax], [$core xMax])}]
    set y2 [expr {min([$box yMax], [$core yMax])}]
    if {$x2 > $x1 && $y2 > $y1} {
      set macro_area [expr {$macro_area + [microns [expr {$x2 - $x1}]] * [microns [expr {$y2 - $y1}]]}]
    }
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set free_area [expr {$core_area - $macro_area}]
puts [format "info  %-22s %.1f%% (cells %.0f um2 over core %.0f um2 less %d macros %.0f um2)" utilization \
  [expr {100.0 * $cell_area / $free_area}] $cell_area $core_area [llength $macros] $macro_area]

# ----------------------------------------------------------------------------
# Clock insertion delay and skew
# ----------------------------------------------------------------------------

# Arrival of the active edge at every register clock pin, per clock. Macro
# clock pins are left out: the SRAMs are clocked early on purpose, and the
# engines add their own insertion delay behind the pin.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  set macro_arrivals {}
  foreach {edge property} {rise_clock arrival_max_rise fall_clock arrival_max_fall} {
    foreach pin [all_registers -$edge $name -clock_pins] {
      set arrival [get_property $pin $property]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        continue
      }
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend macro_arrivals $arrival
      } else {
        lappend arrivals [list $arrival [get_full_name $pin]]
      }
    }
  }
  if {[llength $macro_arrivals]} {
    puts [format "info  %-22s %d macro clock pins, arrival %.3f to %.3f ns" "clock $name" \
      [llength $macro_arrivals] [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
  }
  if {![llength $arrivals]} {
    result 0 "clock $name" "no register clock pin has an arrival"
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set total 0.0
  foreach item $arrivals {
    set total [expr {$total + [lindex $item 0]}]
  }
  lassign [lindex $arrivals 0] earliest first
  lassign [lindex $arrivals end] latest last
  puts [format "info  %-22s %d register clock pins, insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
    "clock $name" [llength $arrivals] $earliest [expr {$total / [llength $arrivals]}] $latest \
    [expr {$latest - $earliest}]]
  puts "      earliest $first, latest $last"
}

# Every SRAM clock pin leads the registers that drive and capture the SRAM
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {![string match RM_IHPSG13_* $master]} {
    continue
  }
  set name [$inst getName]
  set registers {}
  set inputs  [get_pins -quiet $name/* -filter "direction == input"]
  set outputs [get_pins -quiet $name/* -filter "direction == output"]
  foreach cell [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
                       [get_fanout -from $outputs -flat -endpoints_only -only_cells]] {
    if {[get_full_name $cell] ne $name} {
      foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
          lappend registers $arrival
        }
      }
    }
  }
  if {![llength $registers]} {
    result 0 "SRAM $name" "no register drives or captures it"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  foreach pin [get_pins -quiet $name/* -filter "is_register_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    set slew    [get_property $pin slew_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      result 0 "SRAM clock" "[get_full_name $pin] has no clock arrival"
      continue
    }
    set lead [expr {$mean - $arrival}]
    result [expr {$lead >= $sram_lead_min && $lead <= $sram_lead_max && $slew < $sram_slew_limit}] "SRAM clock lead" \
      [format "%s %.3f ns ahead of the mean of %d registers (%.1f to %.1f), slew %.3f ns (under %.1f)" \
        [get_full_name $pin] $lead [llength $registers] $sram_lead_min $sram_lead_max $slew $sram_slew_limit]
  }
}

# ----------------------------------------------------------------------------
# Channels between the engines
# ----------------------------------------------------------------------------

set engines {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $engine_master} {
    lappend engines $inst
  }
}
if {$level eq "dcmp_top" && [llength $engines] != 4} {
  result 0 "engines" "[llength $engines] instances of $engine_master, expected 4"
}
set channels 0
for {set i 0} {$i < [llength $engines]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $engines]} {incr j} {
    set a [[lindex $engines $i] getBBox]
    set b [[lindex $engines $j] getBBox]
    set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    # Neighbours share a row (a vertical channel) or a column (a horizontal one)
    if {$y_overlap > 0} {
      set gap [microns [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]]
    } elseif {$x_overlap > 0} {
      set gap [microns [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]]
    } else {
      continue
    }
    incr channels
    result [expr {$gap > 0 && $gap <= $channel_limit}] "channel" [format "%s to %s %.2f um (at most %.0f)" \
      [[lindex $engines $i] getName] [[lindex $engines $j] getName] $gap $channel_limit]
  }
}
if {$level eq "dcmp_top" && $channels != 4} {
  result 0 "channels" "$channels channels between the engines, expected 4"
}

# ----------------------------------------------------------------------------
# Fuse keep-out at the north-east corner of the top
# ----------------------------------------------------------------------------

if {$level eq "dcmp_top"} {
  set die  [$block getDieArea]
  set side [expr {int(ceil($keepout_fraction * [$die dy]))}]
  set x1 [expr {[$die xMax] - $side}]
  set y1 [expr {[$die yMax] - $side}]
  set x2 [$die xMax]
  set y2 [$die yMax]
  puts [format "info  %-22s %.2f um square from (%.2f %.2f), a fifth of the die height" keepout \
    [microns $side] [microns $x1] [microns $y1]]

  # Cells and macros
  set nearest ""
  set clearance 1e9
  foreach inst [$block getInsts] {
    set distance [box_distance [$inst getBBox] $x1 $y1 $x2 $y2]
    if {$distance < $clearance} {
      set clearance $distance
      set nearest [$inst getName]
    }
  }
  result [expr {$clearance >= 0}] "keepout cells" [format "nearest instance %s at %.2f um" $nearest $clearance]

  # Signal wires, straps and pins on every layer
  set wire_nearest ""
  set wire_clearance 1e9
  foreach net [$block getNets] {
    set wire [$net getWire]
    # A wire with no shapes has no bounding box (an empty std::optional,
    # seen on the ECO's routed top) and lies nowhere
    if {$wire ne "NULL" && ![string match *optional* [set wire_box [$wire getBBox]]]} {
      set distance [box_distance $wire_box $x1 $y1 $x2 $y2]
      if {$distance < 0} {
        set distance [wire_distance $wire $x1 $y1 $x2 $y2]
      }
      if {$distance < $wire_clearance} {
        set wire_clearance $distance
        set wire_nearest "[$net getName] wire"
      }
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set distance [box_distance $shape $x1 $y1 $x2 $y2]
        if {$distance < $wire_clearance} {
          set wire_clearance $distance
          set wire_nearest "[$net getName] [[$shape getTechLayer] getName] strap"
        }
      }
    }
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
          set distance [box_distance $shape $x1 $y1 $x2 $y2]
          if {$distance < $wire_clearance} {
            set wire_clearance $distance
            set wire_nearest "[$term getName] pin"
          }
        }
      }
    }
  }
  result [expr {$wire_clearance >= 0}] "keepout routing" [format "nearest %s at %.2f um" $wire_nearest $wire_clearance]
}

puts "clock_floorplan_report: $level [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
