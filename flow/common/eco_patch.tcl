# ============================================================================
# eco_patch.tcl : buffers on named nets of the routed database (patch stage)
# ============================================================================

# The last step of the ECO stage, for the few nets that sign-off still names
# once the rounds are done. Each net of ECO_PATCH_NETS gets one buffer
# (ECO_PATCH_MASTER): beside its driver, where the buffer takes every load;
# or, for a net of ECO_PATCH_SPLIT_LENGTH or more, at a corner of its pins'
# box off the macros or halfway along its route, where it takes the loads
# behind that point. Each pin of ECO_PATCH_PINS gets a buffer of its own
# (ECO_PATCH_PIN_MASTER) beside it, as a delay: the SRAM clock pin whose
# port leads its registers by over 1.0 ns. The new buffers, and diodes
# beside the gates of the touched nets, are legalized with every other cell
# locked and then moved clear of the held wires; the touched nets lose
# their wires, and the database is written for eco_held_route.py, which
# routes those nets alone with every other wire held where it is (see
# there).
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
#          nets to route, one a line), 7_patch_cells.txt (the new cells)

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

# A net of one load whose driver and load lie at least
# ECO_PATCH_SPLIT_LENGTH um apart gets its buffer at a corner of the two
# pins' box instead: (driver x, load y) or (load x, driver y), whichever
# has free rows within 100 um and both of whose legs, sampled every 10 um,
# cross no macro. The router then runs one leg from the driver to the
# buffer and one from the buffer to the load, each along the rows round the
# engine cluster. On top-route-10's round 4 the 8 nets over the slew limit
# joined the rows east of the cluster to the strip south of it (and two
# the west and north sides to it) over an engine: a point on their route
# lies on an engine until the route is near its load, and the wire from
# the driver stayed over 2 mm.
proc patch_leg_clear {x1 y1 x2 y2} {
  set step [expr {10 * $::micron}]
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  for {set at 0} {$at <= $length} {incr at $step} {
    set f [expr {$length ? double($at) / $length : 0.0}]
    if {[patch_on_macro [expr {round($x1 + ($x2 - $x1) * $f)}] [expr {round($y1 + ($y2 - $y1) * $f)}]]} {
      return 0
    }
  }
  return 1
}
proc patch_corner_point {driver loads least} {
  if {[llength $loads] != 1} {
    return {}
  }
  lassign [$driver getAvgXY] ok xd yd
  if {!$ok} {
    return {}
  }
  lassign [[lindex $loads 0] getAvgXY] ok xl yl
  if {!$ok} {
    return {}
  }
  set length [expr {abs($xl - $xd) + abs($yl - $yd)}]
  if {$length < $least} {
    return {}
  }
  foreach {xc yc} [list $xd $yl $xl $yd] {
    if {[patch_on_macro $xc $yc] || ![patch_leg_clear $xd $yd $xc $yc] || ![patch_leg_clear $xc $yc $xl $yl]} {
      continue
    }
    set room [patch_room_near $xc $yc]
    if {[llength $room]} {
      lassign $room x y
      return [list $x $y $loads $length [expr {double(abs($xc - $xd) + abs($yc - $yd)) / $length}]]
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
  set where "of its route"
  if {$split_length > 0} {
    set point [patch_corner_point $driver_iterm $loads [expr {$split_length * $micron}]]
    if {[llength $point]} {
      set where "of the way, at a corner of its pins' box"
    } else {
      set point [patch_route_point $db_net $driver_iterm $loads [expr {$split_length * $micron}]]
    }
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
    utl::info FLW 994 [format "ECO patch: net %s (%.0f um) buffered at %.3f %s, at (%.1f, %.1f), before %d of %d loads." \
      $name [expr {$length / double($micron)}] $fraction $where [expr {$x / double($micron)}] [expr {$y / double($micron)}] \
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

# The new cells, buffers and diodes, one a line (7_patch_cells.txt, read
# by the held routing as ECO_CHANGED_CELLS). A diode beside a load gate of
# net64747 on top-route-10's round 4 lay under a held Metal2 wire of
# net64260, and the held routing stayed at 2 shorts there for 57 passes.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}

# New cells clear of the held wires. The held routing cannot move a held
# wire, and one that runs over a new cell's pin leaves it no access:
# releasing such nets instead (routing them again) left 5 to 8 Metal2
# spacing violations between released and held nets on top-route-10's
# round 4. So each new cell whose outline has a held Metal1 shape within
# 0.2 um, or one of whose signal pins has a held Metal2 shape or a via on
# Metal1 or Metal2 within 0.3 um, moves to the nearest free site in the
# rows within 100 um (a buffer) or 20 um (a diode) that has none; a cell
# that finds none stays, and the held routing releases the nets over it
# (eco_held_route.py). With 8 um for a diode, on top-route-11 one diode
# among the patch's buffers found no clear site, the net over it was
# released, and its routing again stayed at 1 Metal2 spacing violation
# against a held net at a flip-flop's pins for 60 passes. A diode moved
# further from its gate stays on its net; the held routing's antenna check
# and the strict antenna check judge whether it still protects the gate. Shapes are taken from the held wires' paths, each
# segment widened by 0.1 um on every side and each via as a square of
# 0.3 um round its point, which covers the router's patches at vias.
set clear_tile [expr {10 * $micron}]
set clear_reach [dict create]
foreach name $new_cells {
  set inst [$block findInst $name]
  set reach [expr {([[$inst getMaster] getName] eq "sg13g2_antennanp" ? 20 : 100) * $micron}]
  dict set clear_reach $name $reach
}
set window_tiles [dict create]
foreach name $new_cells {
  set box [[$block findInst $name] getBBox]
  set reach [expr {[dict get $clear_reach $name] + 5 * $micron}]
  for {set tx [expr {([$box xMin] - $reach) / $clear_tile}]} {$tx <= ([$box xMax] + $reach) / $clear_tile} {incr tx} {
    for {set ty [expr {([$box yMin] - $reach) / $clear_tile}]} {$ty <= ([$box yMax] + $reach) / $clear_tile} {incr ty} {
      dict set window_tiles "$tx,$ty" 1
    }
  }
}
set clear_shapes [dict create]
proc clear_add {level x1 y1 x2 y2} {
  global clear_tile clear_shapes window_tiles
  for {set tx [expr {$x1 / $clear_tile}]} {$tx <= $x2 / $clear_tile} {incr tx} {
    for {set ty [expr {$y1 / $clear_tile}]} {$ty <= $y2 / $clear_tile} {incr ty} {
      if {[dict exists $window_tiles "$tx,$ty"]} {
        dict lappend clear_shapes "$tx,$ty" [list $level $x1 $y1 $x2 $y2]
      }
    }
  }
}
set half [expr {$micron / 10}]
set via_half [expr {3 * $micron / 10}]
set held_shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set level 0
  set previous {}
  while 1 {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
        || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set level [[$decoder getLayer] getRoutingLevel]
      set previous {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$level <= 2} {
        set from [expr {[llength $previous] ? $previous : $point}]
        lassign $from xa ya
        lassign $point xb yb
        clear_add $level [expr {min($xa, $xb) - $half}] [expr {min($ya, $yb) - $half}] \
          [expr {max($xa, $xb) + $half}] [expr {max($ya, $yb) + $half}]
        incr held_shapes
      }
      set previous $point
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [[$via getBottomLayer] getRoutingLevel]
      set top [[$via getTopLayer] getRoutingLevel]
      if {[llength $previous]} {
        lassign $previous x y
        foreach via_level [list $bottom $top] {
          if {$via_level >= 1 && $via_level <= 2} {
            clear_add $via_level [expr {$x - $via_half}] [expr {$y - $via_half}] [expr {$x + $via_half}] [expr {$y + $via_half}]
            incr held_shapes
          }
        }
      }
      set level [expr {$level == $bottom ? $top : $bottom}]
    }
  }
}
if {!$held_shapes} {
  utl::error FLW 998 "ECO patch: no held wire read on Metal1 or Metal2."
}
proc clear_blocked {level x1 y1 x2 y2} {
  global clear_tile clear_shapes
  for {set tx [expr {$x1 / $clear_tile}]} {$tx <= $x2 / $clear_tile} {incr tx} {
    for {set ty [expr {$y1 / $clear_tile}]} {$ty <= $y2 / $clear_tile} {incr ty} {
      if {![dict exists $clear_shapes "$tx,$ty"]} {
        continue
      }
      foreach shape [dict get $clear_shapes "$tx,$ty"] {
        lassign $shape l sx1 sy1 sx2 sy2
        if {$l == $level && $sx1 < $x2 && $x1 < $sx2 && $sy1 < $y2 && $y1 < $sy2} {
          return 1
        }
      }
    }
  }
  return 0
}
proc clear_cell_blocked {inst} {
  set margin [expr {$::micron / 5}]
  set box [$inst getBBox]
  if {[clear_blocked 1 [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]} {
    return 1
  }
  set margin [expr {3 * $::micron / 10}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[clear_blocked 2 [expr {[$pin xMin] - $margin}] [expr {[$pin yMin] - $margin}] [expr {[$pin xMax] + $margin}] [expr {[$pin yMax] + $margin}]]} {
      return 1
    }
  }
  return 0
}
# Cells, new ones included, and placement blockages by tile, for the overlap test
set cell_tiles [dict create]
proc cell_tiles_add {key x1 y1 x2 y2} {
  global clear_tile cell_tiles window_tiles
  for {set tx [expr {$x1 / $clear_tile}]} {$tx <= ($x2 - 1) / $clear_tile} {incr tx} {
    for {set ty [expr {$y1 / $clear_tile}]} {$ty <= ($y2 - 1) / $clear_tile} {incr ty} {
      if {[dict exists $window_tiles "$tx,$ty"]} {
        dict lappend cell_tiles "$tx,$ty" [list $key $x1 $y1 $x2 $y2]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  cell_tiles_add [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  cell_tiles_add "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc clear_overlaps {name x1 y1 x2 y2} {
  global clear_tile cell_tiles
  for {set tx [expr {$x1 / $clear_tile}]} {$tx <= ($x2 - 1) / $clear_tile} {incr tx} {
    for {set ty [expr {$y1 / $clear_tile}]} {$ty <= ($y2 - 1) / $clear_tile} {incr ty} {
      if {![dict exists $cell_tiles "$tx,$ty"]} {
        continue
      }
      foreach cell [dict get $cell_tiles "$tx,$ty"] {
        lassign $cell key cx1 cy1 cx2 cy2
        if {$key ne $name && $cx1 < $x2 && $x1 < $cx2 && $cy1 < $y2 && $y1 < $cy2} {
          return 1
        }
      }
    }
  }
  return 0
}
set moved_cells 0
set stuck_cells {}
foreach name $new_cells {
  set inst [$block findInst $name]
  if {![clear_cell_blocked $inst]} {
    continue
  }
  set reach [dict get $clear_reach $name]
  lassign [$inst getLocation] x0 y0
  set orient0 [$inst getOrient]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] - [$box yMin] != $height || abs([$box yMin] - $y0) > $reach
        || [$box xMax] < $x0 - $reach || [$box xMin] > $x0 + $reach} {
      continue
    }
    set site [[$row getSite] getWidth]
    set first [expr {max([$box xMin], $x0 - $reach)}]
    set first [expr {[$box xMin] + (($first - [$box xMin] + $site - 1) / $site) * $site}]
    for {set x $first} {$x + $width <= min([$box xMax], $x0 + $reach + $width)} {incr x $site} {
      lappend candidates [list [expr {abs($x - $x0) + abs([$box yMin] - $y0)}] $x [$box yMin] [$row getOrient]]
    }
  }
  set placed 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate - x y orient
    if {[clear_overlaps $name $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
      continue
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    if {[clear_cell_blocked $inst]} {
      continue
    }
    set placed 1
    break
  }
  if {!$placed} {
    $inst setOrient $orient0
    $inst setLocation $x0 $y0
    lappend stuck_cells $name
    continue
  }
  # The cell's tiles: its old outline gives way to its new one
  dict for {key cells} $cell_tiles {
    set kept {}
    foreach cell $cells {
      if {[lindex $cell 0] ne $name} {
        lappend kept $cell
      }
    }
    dict set cell_tiles $key $kept
  }
  cell_tiles_add $name $x $y [expr {$x + $width}] [expr {$y + $height}]
  incr moved_cells
  utl::info FLW 999 [format "ECO patch: %s moved %.2f um, clear of the held wires, to (%.2f, %.2f)." \
    $name [expr {(abs($x - $x0) + abs($y - $y0)) / double($micron)}] [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}
check_placement -verbose
utl::info FLW 970 "ECO patch: $moved_cells new cells moved clear of the held wires; [llength $stuck_cells]\
  found no clear site and stay: $stuck_cells"

file mkdir $results
set file [open [file join $results 7_patch_nets.txt] w]
puts $file [join $names \n]
close $file
set file [open [file join $results 7_patch_cells.txt] w]
puts $file [join $new_cells \n]
close $file
write_db  [file join $results 7_patch_held.odb]
write_def [file join $results 7_patch_held.def]
