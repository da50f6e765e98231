# ============================================================================
# eco_wires.tcl : extraction, repeaters and clock delays (ECO stage)
# ============================================================================

# Sourced by eco.tcl and eco_patch_pick.tcl. Extraction scaled for each
# corner as sign-off scales it (eco_extract), the pins over their limits
# (eco_violators), and the repairs that sizing cannot make: repeaters along long
# routed nets, fewer and stronger buffers on strings of small buffers
# (eco_collapse_chains), delays ahead of clock leaves and the SRAM clock
# trim (eco_sram_leads); and the copy of a routed database's constraints
# without the wire loads that an earlier round set on its new nets. The
# first two:
#
#   eco_repeaters    a net whose routed wire runs far from its driver gets
#                    repeaters at points on that wire, so that each part
#                    is short. On top-eco-2 the worst paths crossed two
#                    such nets of 2.9 mm round the engine cluster, each
#                    driven by a buffer of size 16 beside its driver: 0.9
#                    and 1.1 ns on one stage, with 1.26 ns of slew at the
#                    far pin. A stronger driver does not shorten a wire.
#   eco_clock_delays a clock leaf whose registers miss setup, and whose
#                    registers' own outputs and hold have room, gets a
#                    delay ahead of its buffer (useful skew). On top-eco-2
#                    the capture clock of the worst paths came 0.30 and
#                    0.38 ns before the launch clock.
#
# The nets that these repairs make have no extracted parasitics in this
# session (EST-0027), so each gets the wire capacitance of its part of the
# old wire by set_load, from the layer table of the flow's estimates; the
# wire resistance of those parts is not seen. Capacitance here is in fF and
# the constraints' unit is pF.

# ----------------------------------------------------------------------------
# Extraction for every corner, and pins over their limits
# ----------------------------------------------------------------------------

# Sign-off times its slow corner with maximum RC and its fast corner with
# minimum RC: on this kit the extracted capacitance times 1.12 and 0.88 (the
# C_UNIT of its corner SPEF files). ECO_CORNER_CAPACITANCE gives the same
# scale for each corner of the flow, as corner:scale. With the nominal
# extraction at both corners, the first trial of this stage read -0.204 ns
# of setup at the slow corner where sign-off read -0.669 ns.
proc eco_extract {name} {
  set spef [file join $::env(ECO_RESULTS) $name.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach entry $::env(ECO_CORNER_CAPACITANCE) {
    lassign [split $entry :] corner scale
    set copy [file join $::env(ECO_RESULTS) ${name}_$corner.spef]
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $copy
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $copy} found] || $found != 1} {
      utl::error FLW 943 "The capacitance unit of $copy was not set to $scale pF."
    }
    read_spef -corner $corner $copy
  }
}

# Pins over their slew or capacitance limit at any corner, from the timer's
# report (written to ECO_RESULTS/eco_violators.rpt)
proc eco_violators {} {
  set report [file join $::env(ECO_RESULTS) eco_violators.rpt]
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set pins {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  close $file
  return [lsort -unique $pins]
}

# ----------------------------------------------------------------------------
# Wire loads of new nets in written constraints
# ----------------------------------------------------------------------------

# The set_load of a net, as write_sdc gives it
set ::eco_net_load_line {^set_load\s+\S+\s+\[get_nets \{(.+)\}\]$}

# Copies a constraints file without the wire loads that it sets on nets:
# they are a session's estimates for nets without wires, not constraints
proc eco_sdc_without_net_loads {source target} {
  if {![file exists $source]} {
    utl::error FLW 959 "No constraints file $source."
  }
  set file [open $source]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set dropped 0
  foreach line $lines {
    if {[regexp $::eco_net_load_line $line]} {
      incr dropped
    } else {
      lappend kept $line
    }
  }
  set file [open $target w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  utl::info FLW 958 "ECO leaves the wire loads of $dropped nets out of [file tail $target]."
}

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# The timer writes names with plain brackets; the database keeps the
# brackets of bus bits and of generate blocks escaped (hrsp_data\[82\],
# u_history.g_bank\[3\]...). Looked up by the timer's name alone, such a net
# or cell is not found, and the repairs skipped every net and driver with
# a bracket in its name up to top-eco-6, among them the engines' history
# response inputs (u_engine1/hrsp_data[18] at 0.754 ns there) and their
# drivers. These find a net or cell by either form.
proc eco_db_name {name} {
  return [string map [list "\\\[" "\\\[" "\\\]" "\\\]" "\[" "\\\[" "\]" "\\\]"] $name]
}

proc eco_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [eco_db_name $name]]
  }
  return $net
}

proc eco_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [eco_db_name $name]]
  }
  return $inst
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

# A new cell and its output net, named NAME and NAME_net, or NAME_rN and
# NAME_rN_net where an earlier round of the stage used the name. Returns the
# instance and the net.
proc eco_cell {master name} {
  set block [ord::get_db_block]
  set base $name
  for {set round 2} {[$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL"} {incr round} {
    set name "${base}_r$round"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  if {$inst eq "NULL" || $net eq "NULL"} {
    utl::error FLW 953 "ECO could not make cell $name."
  }
  return [list $inst $net]
}

# ----------------------------------------------------------------------------
# Routed wire of a net as a graph
# ----------------------------------------------------------------------------

# The router writes each segment and each via as a path of its own, so
# points are joined by position: a node is a point on one routing level, a
# segment joins the points that lie on it in order, and a via joins its
# point on its two levels. Returns a dict of node -> {neighbour length ...}
# and of the level of each segment length, in database units.
proc wire_graph {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set level 0
  set previous {}
  set segments {}
  set vias {}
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
      if {[llength $previous] && $point ne $previous} {
        lappend segments [list $level {*}$previous {*}$point]
      }
      set previous $point
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [[$via getBottomLayer] getRoutingLevel]
      set top [[$via getTopLayer] getRoutingLevel]
      if {[llength $previous]} {
        lappend vias [list {*}$previous $bottom $top]
      }
      set level [expr {$level == $bottom ? $top : $bottom}]
    }
  }
  set points [dict create]
  foreach segment $segments {
    lassign $segment level x1 y1 x2 y2
    dict lappend points $level [list $x1 $y1] [list $x2 $y2]
  }
  foreach via $vias {
    lassign $via x y bottom top
    dict lappend points $bottom [list $x $y]
    dict lappend points $top [list $x $y]
  }
  dict for {level list} $points {
    dict set points $level [lsort -unique $list]
  }
  set adjacency [dict create]
  set lengths [dict create]
  foreach segment $segments {
    lassign $segment level x1 y1 x2 y2
    set on {}
    foreach point [dict get $points $level] {
      lassign $point x y
      if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
        lappend on [list [expr {abs($x - $x1) + abs($y - $y1)}] $x $y]
      }
    }
    set on [lsort -integer -index 0 $on]
    for {set i 1} {$i < [llength $on]} {incr i} {
      lassign [lindex $on [expr {$i - 1}]] da xa ya
      lassign [lindex $on $i] db xb yb
      if {$db > $da} {
        dict lappend adjacency "$level,$xa,$ya" "$level,$xb,$yb" [expr {$db - $da}]
        dict lappend adjacency "$level,$xb,$yb" "$level,$xa,$ya" [expr {$db - $da}]
      }
    }
    dict incr lengths $level [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  foreach via $vias {
    lassign $via x y bottom top
    dict lappend adjacency "$bottom,$x,$y" "$top,$x,$y" 0
    dict lappend adjacency "$top,$x,$y" "$bottom,$x,$y" 0
  }
  return [dict create adjacency $adjacency lengths $lengths]
}

# A pin joins the wire through its own shapes: a wire may reach a cell's
# pin at one end of it and leave it at the other. The pin becomes a node of
# its own, joined to every node of the lowest level inside its box, or to
# the nearest node where none lies inside. Returns the pin's node.
proc wire_pin_node {graph_name iterm} {
  upvar 1 $graph_name graph
  set box [$iterm getBBox]
  set inside {}
  set level_inside 1000
  set nearest {}
  set nearest_key {}
  foreach node [dict keys [dict get $graph adjacency]] {
    lassign [split $node ,] level x y
    if {$level eq "pin"} {
      continue
    }
    set distance [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax])}]
    if {$distance == 0} {
      if {$level < $level_inside} {
        set inside {}
        set level_inside $level
      }
      if {$level == $level_inside} {
        lappend inside $node
      }
    }
    set key [list $distance $level]
    if {$nearest eq "" || [lindex $key 0] < [lindex $nearest_key 0]
        || ([lindex $key 0] == [lindex $nearest_key 0] && $level < [lindex $nearest_key 1])} {
      set nearest $node
      set nearest_key $key
    }
  }
  if {![llength $inside]} {
    set inside [list $nearest]
  }
  set pin "pin,[$iterm getId],0"
  set adjacency [dict get $graph adjacency]
  foreach node $inside {
    dict lappend adjacency $pin $node 0
    dict lappend adjacency $node $pin 0
  }
  dict set graph adjacency $adjacency
  return $pin
}

# Distances and parents from one node (Dijkstra on a small graph)
proc wire_distances {graph source} {
  set adjacency [dict get $graph adjacency]
  set distance [dict create $source 0]
  set parent [dict create $source ""]
  set open [dict create $source 0]
  while {[dict size $open]} {
    set node ""
    set best 0
    dict for {candidate value} $open {
      if {$node eq "" || $value < $best} {
        set node $candidate
        set best $value
      }
    }
    dict unset open $node
    foreach {next length} [dict get $adjacency $node] {
      set through [expr {$best + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        dict set distance $next $through
        dict set parent $next $node
        dict set open $next $through
      }
    }
  }
  return [list $distance $parent]
}

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------

# Wire capacitance per micrometre of signal wire: the 'signal' row of the
# layer table that the flow's estimates use (flow/LEVEL/layer_rc.tsv, fitted
# to OpenRCX over Steiner length, so a little over the capacitance per
# routed micrometre)
set ::eco_layer_rc_table [file join [file dirname [info script]] .. $::env(DESIGN_NAME) layer_rc.tsv]

# Nets that this session gave a wire load by set_load
set ::eco_loaded_nets [dict create]
proc wire_capacitance_per_um {} {
  set file [open $::eco_layer_rc_table]
  set value ""
  foreach line [split [read $file] "\n"] {
    lassign [split $line "\t"] name resistance capacitance
    if {$name eq "signal"} {
      set value $capacitance
    }
  }
  close $file
  if {![string is double -strict $value]} {
    utl::error FLW 950 "No signal wire capacitance in $::eco_layer_rc_table."
  }
  return $value
}

# An STA object of a net by its database name, brackets taken literally
proc eco_sta_net {name} {
  return [get_nets [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
}

# Nets on paths that miss the setup margin, and nets with a pin over the
# slew limit of the repair
proc eco_critical_nets {margin slew_pins} {
  set nets [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 \
                  -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          dict set nets [get_full_name $net] 1
        }
      }
    }
  }
  foreach name $slew_pins {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  return [dict keys $nets]
}

# The new repeaters are legalized at once, every other cell locked. One
# that the legalizer moved over a quarter of ECO_REPEATER_SPACING from its
# point on the wire repeats nothing there: it goes, its loads return to
# its input net, and so does its part of the wire's estimate. On top-eco-7
# the legalization moved new cells by up to 745 um, and a net across
# u_engine2 had a string of four size-16 repeaters at each end of its
# 0.36 pF wire, one added per round beside the last. Returns the number
# of repeaters taken out.
proc eco_drop_moved_repeaters {points} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set limit [expr {$::env(ECO_REPEATER_SPACING) / 4.0}]
  if {![dict size $points]} {
    return 0
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $points [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set dropped 0
  set worst 0.0
  dict for {name point} $points {
    set inst [$block findInst $name]
    lassign $point x0 y0
    lassign [$inst getLocation] x y
    set moved [expr {(abs($x - $x0) + abs($y - $y0)) / double($micron)}]
    set worst [expr {max($worst, $moved)}]
    if {$moved <= $limit} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    # Its part of the wire's estimate goes to its input net
    set loads {}
    set extra 0.0
    foreach {net value} $::eco_repeater_loads {
      if {$net eq [$output getName]} {
        set extra [expr {$extra + $value}]
      } else {
        lappend loads $net $value
      }
    }
    set merged {}
    foreach {net value} $loads {
      if {$net eq [$input getName]} {
        set value [expr {$value + $extra}]
      }
      lappend merged $net $value
    }
    set ::eco_repeater_loads $merged
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr dropped
  }
  utl::info FLW 962 [format "ECO takes out %d of %d new repeaters that the legalizer moved over %.0f um (at most %.0f um)." \
    $dropped [dict size $points] $limit $worst]
  return $dropped
}

# Each critical net whose wire runs over ECO_REPEATER_LENGTH um from its
# driver to its farthest load gets repeaters (ECO_REPEATER_MASTER) evenly
# along the route to that load, about ECO_REPEATER_SPACING um apart. A load
# moves behind the last repeater on its own route from the driver.
proc eco_repeaters {nets} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ECO_REPEATER_MASTER)]
  set least [um $::env(ECO_REPEATER_LENGTH)]
  set spacing [um $::env(ECO_REPEATER_SPACING)]
  set micron [$block getDbUnitsPerMicron]
  set per_um [wire_capacitance_per_um]
  set ::eco_repeater_loads {}
  set core [$block getCoreArea]
  set repeated 0
  set repeaters 0
  set unjoined {}
  set points [dict create]
  foreach name $nets {
    set net [eco_find_net $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads] || [llength [$net getBTerms]]} {
      continue
    }
    set graph [wire_graph $net]
    if {![llength $graph]} {
      continue
    }
    set root [wire_pin_node graph $driver]
    set load_pins {}
    foreach iterm $loads {
      lappend load_pins $iterm [wire_pin_node graph $iterm]
    }
    lassign [wire_distances $graph $root] distance parent
    set far ""
    set far_length 0
    set load_nodes {}
    set joined 1
    foreach {iterm node} $load_pins {
      if {![dict exists $distance $node]} {
        set joined 0
        break
      }
      lappend load_nodes $iterm $node
      if {[dict get $distance $node] > $far_length} {
        set far $node
        set far_length [dict get $distance $node]
      }
    }
    if {!$joined} {
      lappend unjoined $name
      continue
    }
    if {$far_length < $least} {
      continue
    }
    # Route from the driver to the farthest load, nearest first
    set route {}
    for {set node $far} {$node ne ""} {set node [dict get $parent $node]} {
      set route [linsert $route 0 $node]
    }
    set count [expr {max(1, int(ceil($far_length / double($spacing))) - 1)}]
    set splits {}
    for {set k 1} {$k <= $count} {incr k} {
      set at [expr {$far_length * $k / double($count + 1)}]
      for {set i 1} {$i < [llength $route]} {incr i} {
        set u [lindex $route [expr {$i - 1}]]
        set v [lindex $route $i]
        set du [dict get $distance $u]
        set dv [dict get $distance $v]
        if {$du <= $at && $at < $dv} {
          lassign [split $u ,] level xu yu
          lassign [split $v ,] level xv yv
          set f [expr {($at - $du) / double($dv - $du)}]
          lappend splits [list $v [expr {round($xu + ($xv - $xu) * $f)}] [expr {round($yu + ($yv - $yu) * $f)}]]
          break
        }
      }
    }
    if {[llength $splits] != $count} {
      continue
    }
    # Each load goes behind the deepest repeater on its route
    set behind [dict create]
    foreach {iterm node} $load_nodes {
      set part 0
      for {set n $node} {$n ne "" && !$part} {set n [dict get $parent $n]} {
        for {set k $count} {$k >= 1} {incr k -1} {
          if {[lindex $splits [expr {$k - 1}] 0] eq $n} {
            set part $k
            break
          }
        }
      }
      dict lappend behind $part $iterm
    }
    # Wire capacitance of each part by its length along the route, in fF
    set per_unit [expr {$per_um / double($micron)}]
    set source $net
    set previous 0.0
    for {set k 1} {$k <= $count} {incr k} {
      lassign [lindex $splits [expr {$k - 1}]] node x y
      lassign [eco_cell $master "eco_repeater_${repeated}_$k"] inst output
      [$inst findITerm A] connect $source
      [$inst findITerm X] connect $output
      set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set points [$inst getName] [list $x $y]
      if {[dict exists $behind $k]} {
        foreach iterm [dict get $behind $k] {
          $iterm disconnect
          $iterm connect $output
        }
      }
      set at [expr {$far_length * $k / double($count + 1)}]
      lappend ::eco_repeater_loads [$source getName] [expr {$per_unit * ($at - $previous)}]
      set previous $at
      set source $output
      incr repeaters
    }
    lappend ::eco_repeater_loads [$source getName] [expr {$per_unit * ($far_length - $previous)}]
    incr repeated
  }
  global_connect
  set repeaters [expr {$repeaters - [eco_drop_moved_repeaters $points]}]
  # Wire capacitance of the parts, in pF, as the repair's estimate
  foreach {name value} $::eco_repeater_loads {
    set_load [expr {$value * 1e-3}] [eco_sta_net $name]
    dict set ::eco_loaded_nets $name 1
  }
  utl::info FLW 951 "ECO repeats $repeated nets over $::env(ECO_REPEATER_LENGTH) um with $repeaters repeaters; [llength $unjoined] nets whose wire graph did not reach every load were left: [lrange $unjoined 0 19]"
  return $repeaters
}

# ----------------------------------------------------------------------------
# Clock delays
# ----------------------------------------------------------------------------

# For each clock leaf buffer whose registers miss setup: the need is the
# worst setup slack into its registers (plus ECO_SKEW_MARGIN), the room the
# worst setup slack out of them (less the margin) and their worst hold
# slack at the fast corner, where a buffer's delay is about
# ECO_SKEW_FAST_RATIO of the slow corner's. The delay is a chain of
# ECO_SKEW_MASTER ahead of the leaf buffer, one for each ECO_SKEW_STEP ns,
# at most ECO_SKEW_MAX ns in all. A leaf that also drives a clock gate or
# a macro is left.
proc eco_clock_delays {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ECO_SKEW_MASTER)]
  set margin $::env(ECO_SKEW_MARGIN)
  set leaves [dict create]
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= 0 || abs($slack) > 1e6} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set clock [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
    if {$clock eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $clock]
    if {$net eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    dict set leaves [get_full_name $driver] 1
  }
  set delayed 0
  set buffers 0
  foreach name [dict keys $leaves] {
    set driver [get_pins $name]
    set leaf [get_cells -of_objects $driver]
    set input [get_pins -quiet -of_objects $leaf -filter "direction==input"]
    if {[llength $input] != 1} {
      continue
    }
    set need -1e30
    set room 1e30
    set hold 1e30
    set usable 1
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {![get_property $load is_register_clock] || [string match *lgcp* [get_property $cell ref_name]]} {
        set usable 0
        break
      }
      foreach pin [get_pins -of_objects $cell] {
        if {$pin eq $load} {
          continue
        }
        set setup [get_property $pin slack_max]
        set early [get_property $pin slack_min]
        if {[get_property $pin direction] eq "input"} {
          if {[string is double -strict $setup] && abs($setup) < 1e6} {
            set need [expr {max($need, $margin - $setup)}]
          }
          if {[string is double -strict $early] && abs($early) < 1e6} {
            set hold [expr {min($hold, $early)}]
          }
        } elseif {[string is double -strict $setup] && abs($setup) < 1e6} {
          set room [expr {min($room, $setup - $margin)}]
        }
      }
    }
    if {!$usable} {
      continue
    }
    set delay [expr {min($need, $room, ($hold - $margin) / $::env(ECO_SKEW_FAST_RATIO), $::env(ECO_SKEW_MAX))}]
    set steps [expr {int(floor($delay / $::env(ECO_SKEW_STEP)))}]
    if {$steps < 1} {
      continue
    }
    set dbinput [sta::sta_to_db_pin $input]
    set dbleaf [$dbinput getInst]
    set source [$dbinput getNet]
    lassign [$dbleaf getLocation] x y
    $dbinput disconnect
    for {set step 1} {$step <= $steps} {incr step} {
      lassign [eco_cell $master "eco_skew_${delayed}_$step"] inst output
      $output setSigType CLOCK
      [$inst findITerm A] connect $source
      [$inst findITerm X] connect $output
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set source $output
      incr buffers
    }
    $dbinput connect $source
    incr delayed
  }
  global_connect
  utl::info FLW 952 "ECO delays $delayed clock leaves with $buffers buffers."
}

# ----------------------------------------------------------------------------
# SRAM clock leads
# ----------------------------------------------------------------------------

# Lead of each clock port of a macro over the registers that launch into
# that port's inputs and capture its outputs, as scripts/clock_slew.tcl
# measures it. The session's late arrivals carry the constraints' 5% late
# derate, which the check's mean of early and late arrivals at one corner
# leaves out, so they are divided by 1.05. Returns a list of leads.
proc eco_sram_port_leads {name} {
  set leads {}
  foreach clock_pin [get_pins -quiet $name/*CLK] {
    set port [get_property $clock_pin lib_pin_name]
    if {[string match *BIST* $port] || [get_nets -quiet -of_objects $clock_pin] eq ""} {
      continue
    }
    set prefix [string range $port 0 end-3]
    set inputs {}
    set outputs {}
    foreach pin [get_pins -quiet $name/${prefix}*] {
      set pin_name [get_property $pin lib_pin_name]
      if {[string match *BIST* $pin_name] || $pin_name eq $port} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    set cells {}
    if {[llength $inputs]} {
      lappend cells {*}[get_fanin -to $inputs -flat -startpoints_only -only_cells]
    }
    if {[llength $outputs]} {
      lappend cells {*}[get_fanout -from $outputs -flat -endpoints_only -only_cells]
    }
    set arrivals {}
    foreach cell $cells {
      if {[get_full_name $cell] eq $name || [string match dcmp_engine [get_property $cell ref_name]]} {
        continue
      }
      foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
          lappend arrivals $arrival
        }
      }
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    if {![llength $arrivals] || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend leads [expr {($mean - $arrival) / 1.05}]
  }
  return $leads
}

# The buffer that drives a macro's clock pins, or ""
proc eco_sram_clock_driver {inst} {
  foreach pin {CLK A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getType] eq "CORE"} {
          return [$other getInst]
        }
      }
    }
  }
  return ""
}

# A macro whose clock ports lead their registers by more than
# ECO_SRAM_LEAD_MAX ns gets buffers of ECO_SKEW_MASTER ahead of the buffer
# that drives its clock pins, one at a time, at most four, while no port
# falls under ECO_SRAM_LEAD_MIN; one whose port leads by less than
# ECO_SRAM_LEAD_MIN loses such a buffer that an earlier round put there, or
# else one of the clock trunk's pad buffers (clock_pad_*, about 0.1 ns each
# at the slow corner) in its branch, while no port rises over
# ECO_SRAM_LEAD_MAX. On top-eco-4 history bank 7 and reorder bank 3 had no
# lead buffer to lose, and their branches held seven and four pads. The specification allows 0.8
# to 1.0 ns. On top-eco-2 history banks 0, 4 and 5 led by over 1.0 ns; the
# trim of top-eco-3, one buffer a time against the macro's registers as a
# whole and with no lower bound, left banks 0 to 2 at 0.776 to 0.783 ns
# by their ports' own registers (top-eco-4). The buffer at the pins stays
# the driver, so the pins' slew does not change.
proc eco_sram_leads {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ECO_SKEW_MASTER)]
  set high $::env(ECO_SRAM_LEAD_MAX)
  set low $::env(ECO_SRAM_LEAD_MIN)
  set changed 0
  set added 0
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set leads [eco_sram_port_leads $name]
    if {![llength $leads]} {
      continue
    }
    set first [format "%.3f to %.3f" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    set leaf [eco_sram_clock_driver $inst]
    if {$leaf eq "" || [$leaf findITerm A] eq "NULL"} {
      continue
    }
    set input [$leaf findITerm A]
    set touched 0
    # Later: one buffer more ahead of the driver
    for {set step 1} {$step <= 4 && [tcl::mathfunc::max {*}$leads] > $high} {incr step} {
      set source [$input getNet]
      lassign [$leaf getLocation] x y
      $input disconnect
      lassign [eco_cell $master "eco_sram_lead_${changed}_$step"] buffer output
      $output setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $input connect $output
      set next [eco_sram_port_leads $name]
      if {[tcl::mathfunc::min {*}$next] < $low} {
        $input disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        $input connect $source
        break
      }
      set leads $next
      set touched 1
      incr added
    }
    # Earlier: the last lead buffer of an earlier round goes, else the pad
    # buffer ahead of the driver, if the driver is its only load
    while {[tcl::mathfunc::min {*}$leads] < $low} {
      set source [$input getNet]
      set before ""
      foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} {
          set before [$iterm getInst]
        }
      }
      if {$before eq "" || [llength [$source getITerms]] != 2 || [llength [$source getBTerms]] != 0} {
        break
      }
      if {![string match eco_sram_lead_* [$before getName]] && ![string match clock_pad_* [$before getName]]} {
        break
      }
      set upstream [[$before findITerm A] getNet]
      $input disconnect
      $input connect $upstream
      set next [eco_sram_port_leads $name]
      if {[tcl::mathfunc::max {*}$next] > $high} {
        $input disconnect
        $input connect $source
        break
      }
      odb::dbInst_destroy $before
      odb::dbNet_destroy $source
      set leads $next
      set touched 1
      incr removed
    }
    if {$touched} {
      utl::info FLW 954 [format "ECO moves the clock of %s: port leads %s ns, now %.3f to %.3f ns." $name $first \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
      incr changed
    }
    if {[tcl::mathfunc::min {*}$leads] < $low || [tcl::mathfunc::max {*}$leads] > $high} {
      utl::warn FLW 960 [format "ECO leaves the clock of %s with port leads %.3f to %.3f ns, outside %.2f to %.2f ns." \
        $name [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $low $high]
    }
  }
  global_connect
  utl::info FLW 955 "ECO moves $changed SRAM clocks, adding $added buffers and removing $removed."
}

# ----------------------------------------------------------------------------
# Buffer chains
# ----------------------------------------------------------------------------

# The flow's repair left strings of small buffers a net apart on some long
# nets: on top-eco-2 the dispatcher's commit path crossed 13 buffers of
# size 2 and 4 over 1.2 mm of the north channel, 0.2 ns each, 2.5 ns in
# all. In a string of at least ECO_CHAIN_LENGTH buffers, each the only load
# of the one before, on a critical net, only the first buffer and those
# about ECO_REPEATER_SPACING of wire apart stay, taken to
# ECO_REPEATER_MASTER where they are weaker; the others go.
# Buffers that steer the routing round the engine cluster (detour_*,
# row_split_*) end a string. The new net gets the wire capacitance of the
# string's routed wires by set_load.
proc eco_chain_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]]
                && ![string match detour_* $name] && ![string match row_split_* $name]}]
}

# The next buffer of a string, or ""
proc eco_chain_next {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set next [[lindex $loads 0] getInst]
  if {![eco_chain_buffer $next]} {
    return ""
  }
  return $next
}

proc eco_collapse_chains {nets} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster $::env(ECO_REPEATER_MASTER)]
  set spacing [um $::env(ECO_REPEATER_SPACING)]
  set micron [$block getDbUnitsPerMicron]
  set per_um [wire_capacitance_per_um]
  set critical [dict create]
  foreach name $nets {
    dict set critical $name 1
  }
  set seen [dict create]
  set chains 0
  set removed 0
  foreach name $nets {
    set net [eco_find_net $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![eco_chain_buffer $driver] || [dict exists $seen [$driver getName]]} {
      continue
    }
    # Walk back to the string's first buffer, then forward to its last
    set first $driver
    while 1 {
      set input [[$first findITerm A] getNet]
      if {$input eq "NULL"} {
        break
      }
      set before ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set before [$iterm getInst]
        }
      }
      if {$before eq "" || ![eco_chain_buffer $before] || [eco_chain_next $before] ne $first} {
        break
      }
      set first $before
    }
    set chain [list $first]
    for {set next [eco_chain_next $first]} {$next ne ""} {set next [eco_chain_next $next]} {
      lappend chain $next
    }
    foreach inst $chain {
      dict set seen [$inst getName] 1
    }
    if {[llength $chain] < $::env(ECO_CHAIN_LENGTH)} {
      continue
    }
    # Nets that this session gave a wire load stay: the constraints hold
    # them, and destroying such a net left write_sdc a dangling pin (a
    # trial round on top-eco-4 stopped there with signal 11)
    set loaded 0
    foreach inst $chain {
      if {[dict exists $::eco_loaded_nets [[[$inst findITerm X] getNet] getName]]} {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    # Routed length of each buffer's output net; the first buffer stays,
    # and of the rest the one that ends about ECO_REPEATER_SPACING of wire
    # from the last kept one stays too, so that no new net is much longer
    # than that (top-eco-4 made one string of 3.3 mm into one net, 630 fF
    # with 0.96 ns of slew at its end)
    set lengths {}
    foreach inst $chain {
      set length 0
      set graph [wire_graph [[$inst findITerm X] getNet]]
      if {[llength $graph]} {
        dict for {level value} [dict get $graph lengths] {
          incr length $value
        }
      }
      lappend lengths $length
    }
    set kept [list [list $first 0]]
    set run 0
    for {set i 1} {$i < [llength $chain]} {incr i} {
      incr run [lindex $lengths [expr {$i - 1}]]
      if {$run >= $spacing} {
        lappend kept [list [lindex $chain $i] $run]
        set run 0
      }
    }
    incr run [lindex $lengths end]
    set last_net [[[lindex $chain end] findITerm X] getNet]
    set loads {}
    foreach iterm [$last_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set keep_names [lmap entry $kept {[lindex $entry 0] getName}]
    set nets_gone {}
    foreach inst $chain {
      lappend nets_gone [[$inst findITerm X] getNet]
    }
    foreach iterm $loads {
      $iterm disconnect
    }
    foreach entry $kept {
      set inst [lindex $entry 0]
      [$inst findITerm X] disconnect
      if {$inst ne $first} {
        [$inst findITerm A] disconnect
      }
    }
    foreach inst [lrange $chain 1 end] {
      if {[$inst getName] ni $keep_names} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    foreach gone $nets_gone {
      odb::dbNet_destroy $gone
    }
    # Kept buffers in a row, the last driving the string's loads; each new
    # net carries its share of the old wire
    for {set k 0} {$k < [llength $kept]} {incr k} {
      set inst [lindex $kept $k 0]
      lassign [eco_cell_net "eco_chain_${chains}_$k"] output
      [$inst findITerm X] connect $output
      if {$k + 1 < [llength $kept]} {
        [[lindex $kept [expr {$k + 1}] 0] findITerm A] connect $output
        set share [lindex $kept [expr {$k + 1}] 1]
      } else {
        foreach iterm $loads {
          $iterm connect $output
        }
        set share $run
      }
      if {[[$inst getMaster] getWidth] < [$strong getWidth]} {
        $inst swapMaster $strong
      }
      set_load [expr {$per_um * $share / double($micron) * 1e-3}] [eco_sta_net [$output getName]]
      dict set ::eco_loaded_nets [$output getName] 1
    }
    incr chains
  }
  utl::info FLW 956 "ECO makes $chains buffer strings of $::env(ECO_CHAIN_LENGTH) or more into single nets, removing $removed buffers."
  return $chains
}

# A new net named NAME_net, or NAME_rN_net where an earlier round used it
proc eco_cell_net {name} {
  set block [ord::get_db_block]
  set base $name
  for {set round 2} {[$block findNet "${name}_net"] ne "NULL"} {incr round} {
    set name "${base}_r$round"
  }
  return [list [odb::dbNet_create $block "${name}_net"]]
}
