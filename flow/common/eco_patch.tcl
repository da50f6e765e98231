# ============================================================================
# eco_patch.tcl : buffers on named nets of the routed database (patch stage)
# ============================================================================

# The last step of the ECO stage, for the few nets that sign-off still names
# once the rounds are done. Each net of ECO_PATCH_NETS gets one buffer
# (ECO_PATCH_MASTER) beside its driver, which then drives only that buffer;
# the buffer takes every load. Each pin of ECO_PATCH_PINS gets a buffer of
# its own (ECO_PATCH_PIN_MASTER) beside it, as a delay: the SRAM clock pin
# whose port leads its registers by over 1.0 ns. The new buffers are
# legalized with every
# other cell locked, the touched nets lose their wires, and the database is
# written for eco_held_route.py, which routes those nets alone with every
# other wire held where it is (see there).
#
# A round of the ECO stage has the flow's detailed routing route every net
# again, which moves untouched long wires by 0.1 to 0.3 ns; the patch keeps
# them. Its input is the routed database before fill (5_2_route.odb) of
# the last round.
#
# ECO_PATCH_NETS and ECO_PATCH_PINS name the nets and pins, or are auto:
# then eco_patch_pick.tcl has picked them from the last round's result.
#
# Every signal net that the last round's detailed routing left in a
# violation (its reports/5_route_drc.rpt) also loses its wires and is
# routed again with the rest held. The rounds do not stop on the router's
# violations, and only the last round's routing stays: top-route-10's
# second round left 4 Metal4 shorts on one net at the edge of history
# bank 5's macro after 64 passes.
#
# Inputs:  RESULTS_DIR/5_2_route.odb, ECO_PATCH_NETS, ECO_PATCH_MASTER,
#          ECO_PATCH_SPLIT_LENGTH,
#          ECO_PATCH_PINS, ECO_PATCH_PIN_MASTER, ECO_RESULTS/7_patch_pick.tcl,
#          ECO_ROUTE_DRC (the last round's 5_route_drc.rpt)
# Outputs: ECO_RESULTS/7_patch_held.odb and .def, 7_patch_nets.txt (the
#          nets to route, one a line)

source [file join [file dirname [info script]] eco_wires.tcl]

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db [file join $::env(RESULTS_DIR) 5_2_route.odb]

set block   [ord::get_db_block]
set results $::env(ECO_RESULTS)
set master  $::env(ECO_PATCH_MASTER)
set micron  [$block getDbUnitsPerMicron]

set nets [expr {[info exists ::env(ECO_PATCH_NETS)] ? $::env(ECO_PATCH_NETS) : ""}]
set pins [expr {[info exists ::env(ECO_PATCH_PINS)] ? $::env(ECO_PATCH_PINS) : ""}]
set pin_master [expr {[info exists ::env(ECO_PATCH_PIN_MASTER)] ? $::env(ECO_PATCH_PIN_MASTER) : ""}]

# Signal nets in the last round's router violations, as the router's
# report names them ("srcs: net:NAME net:VSS ..."); a report that cannot be
# read stops the stage, and an empty one names no net
set drc_report $::env(ECO_ROUTE_DRC)
if {![file isfile $drc_report]} {
  utl::error FLW 990 "ECO patch: the last round's routing report $drc_report is missing."
}
set handle [open $drc_report]
set drc_lines [split [read $handle] "\n"]
close $handle
set reroute {}
set violations 0
foreach line $drc_lines {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 991 "ECO patch: net $name of the routing report is not in the database."
    }
    if {[$net getSigType] ni {POWER GROUND} && $name ni $reroute} {
      lappend reroute $name
    }
  }
}
utl::info FLW 992 "ECO patch: the last round's routing left $violations violations; [llength $reroute]\
  signal nets in them are routed again: $reroute"
if {$violations && ![llength $reroute]} {
  utl::error FLW 993 "ECO patch: $violations router violations name no signal net ($drc_report)."
}

# auto: the lists that eco_patch_pick.tcl wrote for the last round. If it
# found nothing, the stage writes 7_patch_none and no database, and the
# last round stays the result (flow.mk).
if {$nets eq "auto" || $pins eq "auto"} {
  set pick [file join $results 7_patch_pick.tcl]
  if {![file isfile $pick]} {
    utl::error FLW 985 "ECO patch: $pick is missing."
  }
  source $pick
  if {$nets eq "auto"} {
    set nets $patch_nets
  }
  if {$pins eq "auto"} {
    set pins $patch_pins
  }
  if {![llength $nets] && ![llength $pins] && ![llength $reroute]} {
    set file [open [file join $results 7_patch_none] w]
    puts $file "eco_patch_pick.tcl found no net and no pin to patch, and the last round's routing left no violation"
    close $file
    utl::info FLW 986 "ECO patch: nothing to patch; the last round stays the result."
    exit 0
  }
} elseif {![llength $nets] && ![llength $pins] && ![llength $reroute]} {
  set file [open [file join $results 7_patch_none] w]
  puts $file "ECO_PATCH_NETS and ECO_PATCH_PINS name nothing, and the last round's routing left no violation"
  close $file
  utl::info FLW 986 "ECO patch: nothing to patch; the last round stays the result."
  exit 0
}
foreach {variable name} [list ECO_PATCH_MASTER $master ECO_PATCH_PIN_MASTER $pin_master] {
  if {($variable eq "ECO_PATCH_MASTER" ? [llength $nets] : [llength $pins]) && [[ord::get_db] findMaster $name] eq "NULL"} {
    utl::error FLW 971 "$variable '$name' is not a library cell."
  }
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# A net whose routed wire runs at least ECO_PATCH_SPLIT_LENGTH um from its
# driver to its farthest load gets its buffer on that route instead, at the
# point nearest the middle (tried from 1/2 outwards to 1/10 and 9/10 of
# the length, in fortieths) that lies on no macro and has free rows within
# 100 um, and the loads whose routes pass that point move behind it; the
# buffer goes to the nearest 20 um bin with that room. The engine cluster
# has no rows, and a long net routed over an engine gets its buffer where
# the route leaves it. A buffer beside a driver of the same strength
# does not shorten the wire: top-route-10's round 4 left 1.28 ns of slew at
# the end of a 1.7 mm wire from a size-8 buffer to a size-8 buffer.
set split_length [expr {[info exists ::env(ECO_PATCH_SPLIT_LENGTH)] ? $::env(ECO_PATCH_SPLIT_LENGTH) : 0}]
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc patch_on_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Free row area in bins of 20 um: the rows' area less the cells' and the
# placement blockages'. A point is taken only where the bins round it have
# room for two buffers, since the legalizer puts a buffer whose point
# lies in a full channel on the nearest free site, which can be far away
# (a first trial of the split moved 8 buffers from the channel between the
# engines by up to 830 um).
set ::patch_bin [expr {20 * $micron}]
set ::patch_free [dict create]
proc patch_bin_add {x1 y1 x2 y2 sign} {
  set bin $::patch_bin
  for {set bx [expr {$x1 / $bin}]} {$bx * $bin < $x2} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by * $bin < $y2} {incr by} {
      set w [expr {min($x2, ($bx + 1) * $bin) - max($x1, $bx * $bin)}]
      set h [expr {min($y2, ($by + 1) * $bin) - max($y1, $by * $bin)}]
      if {$w > 0 && $h > 0} {
        set key "$bx,$by"
        set area [expr {$sign * double($w) * $h}]
        if {[dict exists $::patch_free $key]} {
          set area [expr {$area + [dict get $::patch_free $key]}]
        }
        dict set ::patch_free $key $area
      }
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  patch_bin_add [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    patch_bin_add [$box xMin] [$box yMin] [$box xMax] [$box yMax] -1
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  patch_bin_add [$box xMin] [$box yMin] [$box xMax] [$box yMax] -1
}
set ::patch_room [expr {2.0 * [[[ord::get_db] findMaster $master] getWidth] * [[[ord::get_db] findMaster $master] getHeight]}]
# The middle of the nearest bin within 100 um of a point that has room for
# two buffers, or {}
proc patch_room_near {x y} {
  set bin $::patch_bin
  set bx [expr {$x / $bin}]
  set by [expr {$y / $bin}]
  for {set reach 0} {$reach <= 5} {incr reach} {
    set best {}
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
      for {set dy -$reach} {$dy <= $reach} {incr dy} {
        if {max(abs($dx), abs($dy)) != $reach} {
          continue
        }
        set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
        if {[dict exists $::patch_free $key] && [dict get $::patch_free $key] >= $::patch_room} {
          set cx [expr {($bx + $dx) * $bin + $bin / 2}]
          set cy [expr {($by + $dy) * $bin + $bin / 2}]
          set d [expr {abs($cx - $x) + abs($cy - $y)}]
          if {![llength $best] || $d < [lindex $best 0]} {
            set best [list $d $cx $cy]
          }
        }
      }
    }
    if {[llength $best]} {
      # The bin's room is taken, so that the next buffer goes elsewhere
      lassign $best - cx cy
      set key "[expr {$cx / $bin}],[expr {$cy / $bin}]"
      dict set ::patch_free $key [expr {[dict get $::patch_free $key] - $::patch_room}]
      return [list $cx $cy]
    }
  }
  return {}
}

# The point on the route and the loads behind it, or {} for a net to buffer
# beside its driver
proc patch_route_point {net driver loads least} {
  set graph [wire_graph $net]
  if {![llength $graph]} {
    return {}
  }
  set root [wire_pin_node graph $driver]
  set load_nodes {}
  foreach iterm $loads {
    lappend load_nodes $iterm [wire_pin_node graph $iterm]
  }
  lassign [wire_distances $graph $root] distance parent
  set far ""
  set far_length 0
  foreach {iterm node} $load_nodes {
    if {![dict exists $distance $node]} {
      return {}
    }
    if {[dict get $distance $node] > $far_length} {
      set far $node
      set far_length [dict get $distance $node]
    }
  }
  if {$far_length < $least} {
    return {}
  }
  set route {}
  for {set node $far} {$node ne ""} {set node [dict get $parent $node]} {
    set route [linsert $route 0 $node]
  }
  set fractions {0.5}
  for {set k 1} {$k <= 16} {incr k} {
    lappend fractions [expr {0.5 - 0.025 * $k}] [expr {0.5 + 0.025 * $k}]
  }
  foreach fraction $fractions {
    set at [expr {$far_length * $fraction}]
    for {set i 1} {$i < [llength $route]} {incr i} {
      set u [lindex $route [expr {$i - 1}]]
      set v [lindex $route $i]
      set du [dict get $distance $u]
      set dv [dict get $distance $v]
      if {$du <= $at && $at < $dv} {
        lassign [split $u ,] lu xu yu
        lassign [split $v ,] lv xv yv
        if {$lu eq "pin" || $lv eq "pin"} {
          continue
        }
        set f [expr {($at - $du) / double($dv - $du)}]
        set x [expr {round($xu + ($xv - $xu) * $f)}]
        set y [expr {round($yu + ($yv - $yu) * $f)}]
        if {[patch_on_macro $x $y]} {
          break
        }
        set room [patch_room_near $x $y]
        if {![llength $room]} {
          break
        }
        lassign $room x y
        set behind {}
        foreach {iterm node} $load_nodes {
          for {set n $node} {$n ne ""} {set n [dict get $parent $n]} {
            if {$n eq $v} {
              lappend behind $iterm
              break
            }
          }
        }
        return [list $x $y $behind $far_length $fraction]
      }
    }
  }
  return {}
}

set touched {}
set index 0
set points [dict create]
foreach name $nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    utl::error FLW 972 "ECO patch: no net $name."
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} {
    utl::error FLW 973 "ECO patch: net $name has [llength $drivers] drivers, not one."
  }
  set driver_iterm [sta::sta_to_db_pin $drivers]
  set driver [$driver_iterm getInst]
  set db_net [$driver_iterm getNet]
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set point {}
  if {$split_length > 0} {
    set point [patch_route_point $db_net $driver_iterm $loads [expr {$split_length * $micron}]]
  }
  if {[llength $point]} {
    lassign $point x y behind length fraction
    set behind_pins {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      if {[sta::sta_to_db_pin $pin] in $behind} {
        lappend behind_pins $pin
      }
    }
    if {[llength $behind_pins] != [llength $behind]} {
      utl::error FLW 996 "ECO patch: [llength $behind_pins] of the [llength $behind] loads of net $name behind its buffer found by the timer."
    }
    insert_buffer -buffer_cell $master -load_pins $behind_pins \
      -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
      -buffer_name eco_patch_$index -net_name eco_patch_net_$index
    utl::info FLW 994 [format "ECO patch: net %s (%.0f um) buffered at %.3f of its route, at (%.1f, %.1f), before %d of %d loads." \
      $name [expr {$length / double($micron)}] $fraction [expr {$x / double($micron)}] [expr {$y / double($micron)}] \
      [llength $behind] [llength $loads]]
  } else {
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $master -net $net \
      -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
      -buffer_name eco_patch_$index -net_name eco_patch_net_$index
  }
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![dict exists $points [$inst getName]]} {
      dict set points [$inst getName] [list $x $y]
    }
  }
  incr index
}

foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::error FLW 978 "ECO patch: no pin $name."
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    utl::error FLW 979 "ECO patch: pin $name has no shape."
  }
  insert_buffer -buffer_cell $pin_master -load_pins $pin \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name eco_patch_$index -net_name eco_patch_net_$index
  incr index
}

# The new buffers, whatever suffix insert_buffer gave their names
set buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend buffers $inst
  }
}
if {[llength $buffers] != $index} {
  utl::error FLW 974 "ECO patch: [llength $buffers] new cells for $index nets."
}

# A diode beside each gate of the buffered and rerouted nets that have
# none, as the ECO rounds do at the engine boundary: the held routing
# cannot repair antennas, and on top-route-10 it stopped on two load gates
# of 1.7 mm nets buffered beside their drivers (cumulative ratios 226 and
# 490 against 200)
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_nets {}
foreach name [dict keys $points] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $diode_nets} {
      lappend diode_nets $net
    }
  }
}
foreach name $reroute {
  set net [$block findNet $name]
  if {$net ni $diode_nets} {
    lappend diode_nets $net
  }
}
set diodes 0
foreach net $diode_nets {
  set has_diode 0
  set gates {}
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getMaster]
    if {[$cell getName] eq "sg13g2_antennanp"} {
      set has_diode 1
    } elseif {[$iterm isInputSignal] && [$cell getType] eq "CORE"} {
      lappend gates $iterm
    }
  }
  if {$has_diode} {
    continue
  }
  foreach gate $gates {
    lassign [$gate getAvgXY] ok x y
    if {!$ok} {
      continue
    }
    set diode_name "eco_patch_diode_$diodes"
    for {set round 2} {[$block findInst $diode_name] ne "NULL"} {incr round} {
      set diode_name "eco_patch_diode_${diodes}_r$round"
    }
    set diode [odb::dbInst_create $block $diode_master $diode_name]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
global_connect
utl::info FLW 997 "ECO patch adds $diodes antenna diodes beside the gates of [llength $diode_nets] nets."

# Legalization of the new buffers only
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set names {}
foreach buffer $buffers {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend names [$net getName]
  }
  lassign [$buffer getLocation] x y
  utl::info FLW 975 "ECO patch: [$buffer getName] ([[$buffer getMaster] getName]) at\
    ([expr {$x / double($micron)}], [expr {$y / double($micron)}])."
  if {[dict exists $points [$buffer getName]]} {
    lassign [dict get $points [$buffer getName]] px py
    set moved [expr {(abs($x - $px) + abs($y - $py)) / double($micron)}]
    if {$moved > 100} {
      utl::warn FLW 995 [format "ECO patch: the legalizer moved %s %.0f um from its point." [$buffer getName] $moved]
    }
  }
}
foreach name $reroute {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names $name
}
set names [lsort -unique $names]
utl::info FLW 976 "ECO patch puts in $index buffers; [llength $names] nets lose their wires: $names"

file mkdir $results
set file [open [file join $results 7_patch_nets.txt] w]
puts $file [join $names \n]
close $file
write_db  [file join $results 7_patch_held.odb]
write_def [file join $results 7_patch_held.def]
