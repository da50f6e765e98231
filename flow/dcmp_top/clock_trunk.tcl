# ============================================================================
# clock_trunk.tcl : clk_core trunk around the engine cluster, then balance
# ============================================================================

# The top's clk_core sinks lie in a ring of channels around the engine
# cluster, which blocks every layer that the tree uses. The tree builder's
# H-tree over the whole die put its branch points into the cluster, and the
# legalized buffers sent the trunk back and forth across it: register
# arrivals spread from 3.6 to 5.3 ns, and 4,749 hold buffers followed (run
# top-route-1).
#
# Here the sinks are split by channel (west column, north and south channels
# and east side, the last three in two halves each) and, within a channel,
# into registers and clock gates. Each group gets a tap buffer at its
# centroid, and each engine and each SRAM macro a tap of its own. A trunk of repeaters from the clk_core port
# runs up and down the west column and along the north and south channels,
# and each tap hangs on its nearest repeater. The tree builder then builds a
# tree below every tap and every clock gate (-clk_nets), which stays inside
# its channel. After the tree, clock_trunk_balance pads each tap's input with
# buffers until every group's mean register arrival meets the latest one, an
# engine counting its clock pin plus the insertion delay of its timing view,
# and an SRAM its clock pins plus the planned lead of 0.9 ns (0.8 to 1.0 ns
# ahead of the registers, finding 9). The SRAM clock hook's own attachment
# is not used at the top: with register arrivals spread around a macro, it
# left leads between -0.8 and +0.86 ns (top-route-1), and with the trunk it
# found no net early enough within reach of the reorder banks.

set ::clock_trunk_clock     clk_core
set ::clock_trunk_buffer    sg13g2_buf_16
set ::clock_trunk_pad       sg13g2_buf_8
set ::clock_trunk_step      600.0
set ::clock_trunk_tolerance 0.06
set ::clock_trunk_rounds    12
set ::clock_trunk_pad_delay 0.10
set ::clock_trunk_sram_lead 0.9

proc clock_trunk_um {dbu} { return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc clock_trunk_dbu {um} { return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# Engine cluster outline in microns
proc clock_trunk_cluster {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "dcmp_engine"} {
      set box [$inst getBBox]
      lappend x0 [$box xMin]
      lappend y0 [$box yMin]
      lappend x1 [$box xMax]
      lappend y1 [$box yMax]
    }
  }
  if {![info exists x0] || [llength $x0] != 4} {
    utl::error FLW 940 "clock_trunk: expected four engines."
  }
  return [list [clock_trunk_um [tcl::mathfunc::min {*}$x0]] [clock_trunk_um [tcl::mathfunc::min {*}$y0]] \
    [clock_trunk_um [tcl::mathfunc::max {*}$x1]] [clock_trunk_um [tcl::mathfunc::max {*}$y1]]]
}

proc clock_trunk_place {inst x y} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max([clock_trunk_dbu $x], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([clock_trunk_dbu $y], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc clock_trunk_buffer {master name source x y} {
  set block  [ord::get_db_block]
  set inst   [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $source
  [$inst findITerm X] connect $net
  clock_trunk_place $inst $x $y
  return [list $inst $net]
}

# Before the tree: groups, taps and trunk, and the tree builder's net list
proc clock_trunk_build {} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set master [$db findMaster $::clock_trunk_buffer]
  set root   [$block findNet $::clock_trunk_clock]
  lassign [clock_trunk_cluster] cx0 cy0 cx1 cy1
  set cmid [expr {($cx0 + $cx1) / 2.0}]

  # Sinks by group
  array set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    lassign [$iterm getAvgXY] ok px py
    set x [clock_trunk_um $px]
    set y [clock_trunk_um $py]
    if {$master_name eq "dcmp_engine"} {
      set group engine_[$inst getName]
    } elseif {[string match RM_IHPSG13_* $master_name]} {
      set group sram_[regsub -all {[^A-Za-z0-9]+} [string map {\\ {}} [$inst getName]] _]
      set ::clock_trunk_sram($group) [$inst getName]
    } else {
      if {$x < $cx0} {
        set side west
      } elseif {$x > $cx1} {
        set side [expr {$y < ($cy0 + $cy1) / 2.0 ? "east_a" : "east_b"}]
      } elseif {$y > $cy1} {
        set side [expr {$x < $cmid ? "north_a" : "north_b"}]
      } elseif {$y < $cy0} {
        set side [expr {$x < $cmid ? "south_a" : "south_b"}]
      } else {
        utl::error FLW 941 "clock_trunk: sink [$inst getName] lies inside the engine cluster."
      }
      set kind [expr {[string match *lgcp* $master_name] ? "gates" : "registers"}]
      set group ${side}_$kind
    }
    lappend sinks($group) $iterm
  }

  # Trunk: a root repeater at the port, then one path each way round the
  # west column and along a channel, repeated every step
  set bterm [lindex [$root getBTerms] 0]
  set box   [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [clock_trunk_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set port_y [clock_trunk_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set column_x [expr {$cx0 / 2.0}]
  set north_y  [expr {$cy1 + 60.0}]
  set south_y  [expr {$cy0 - 60.0}]
  set east_x   [expr {$cx1 + 150.0}]

  set trunk_root [clock_trunk_buffer $master clock_trunk_root $root $column_x $port_y]
  set repeaters [list [list $column_x $port_y [lindex $trunk_root 1]]]
  set paths [list \
    [list north [list $column_x $port_y] [list $column_x $north_y] [list $east_x $north_y] \
      [list $east_x [expr {$cy1 - ($cy1 - $cy0) / 4.0}]]] \
    [list south [list $column_x $port_y] [list $column_x $south_y] [list $east_x $south_y] \
      [list $east_x [expr {$cy0 + ($cy1 - $cy0) / 4.0}]]]]
  set count 0
  foreach path $paths {
    set name [lindex $path 0]
    set points [lrange $path 1 end]
    set source [lindex $trunk_root 1]
    set index 0
    for {set k 1} {$k < [llength $points]} {incr k} {
      lassign [lindex $points [expr {$k - 1}]] ax ay
      lassign [lindex $points $k] bx by
      set length [expr {abs($bx - $ax) + abs($by - $ay)}]
      set steps [expr {max(1, int(ceil($length / $::clock_trunk_step)))}]
      for {set s 1} {$s <= $steps} {incr s} {
        set x [expr {$ax + ($bx - $ax) * $s / double($steps)}]
        set y [expr {$ay + ($by - $ay) * $s / double($steps)}]
        lassign [clock_trunk_buffer $master clock_trunk_${name}_$index $source $x $y] inst net
        lappend repeaters [list $x $y $net]
        set source $net
        incr index
        incr count
      }
    }
  }

  # Taps at the group centroids, each on its nearest repeater
  set ::clock_trunk_taps {}
  foreach group [lsort [array names sinks]] {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks($group) {
      lassign [$iterm getAvgXY] ok px py
      set sum_x [expr {$sum_x + [clock_trunk_um $px]}]
      set sum_y [expr {$sum_y + [clock_trunk_um $py]}]
    }
    set n [llength $sinks($group)]
    set tx [expr {$sum_x / $n}]
    set ty [expr {$sum_y / $n}]
    set best ""
    set best_distance 1e18
    foreach repeater $repeaters {
      lassign $repeater rx ry rnet
      set distance [expr {abs($rx - $tx) + abs($ry - $ty)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $rnet
      }
    }
    lassign [clock_trunk_buffer $master clock_tap_$group $best $tx $ty] inst net
    foreach iterm $sinks($group) {
      $iterm disconnect
      $iterm connect $net
    }
    lappend ::clock_trunk_taps [list $group [$inst getName] [$net getName]]
    utl::info FLW 942 [format "Clock tap %s: %d sinks at (%.0f %.0f), %.0f um from the trunk" \
      $group $n $tx $ty $best_distance]
  }
  utl::info FLW 943 "Clock trunk: $count repeaters, [llength $::clock_trunk_taps] taps."

  # The tree builder builds below each channel's tap, each clock gate, and
  # clk_egress.
  # An engine's or an SRAM's tap drives its pins alone and needs no tree.
  set nets {}
  foreach tap $::clock_trunk_taps {
    if {![string match engine_* [lindex $tap 0]] && ![string match sram_* [lindex $tap 0]]} {
      lappend nets [lindex $tap 2]
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [$net getName]
      }
    }
  }
  lappend nets clk_egress
  # The tree builder reads the names as one string split at spaces, with the
  # netlist's escapes kept; a Tcl list's braces make it miss them (CTS-0056)
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [join [lsort -unique $nets] " "]]
  utl::info FLW 944 "Clock tree nets: [llength [lsort -unique $nets]]."
}

# Clock pins of registers below a net, through buffers and clock gates
proc clock_trunk_leaves {net} {
  set leaves {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $name] || [string match *lgcp* $name]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[string match sg13g2_*df* $name]} {
        lappend leaves "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $leaves
}

# The engine's clock insertion delay from its slow timing view
proc clock_trunk_engine_insertion {} {
  foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
    if {[string match *dcmp_engine_slow.lib $lib]} {
      set text [read [set channel [open $lib]]]
      close $channel
      if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
        return $value
      }
    }
  }
  utl::error FLW 945 "clock_trunk: no max_clock_tree_path in the engine's slow view."
}

proc clock_trunk_mean {pins} {
  set sum 0.0
  set n 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e9} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr n
  }
  if {$n == 0} {
    return ""
  }
  return [expr {$sum / $n}]
}

# After the tree: pad the early taps
proc clock_trunk_balance {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_trunk_pad]
  set insertion [clock_trunk_engine_insertion]
  array set pins {}
  array set offset {}
  foreach tap $::clock_trunk_taps {
    lassign $tap group inst_name net_name
    set net [$block findNet $net_name]
    if {[string match engine_* $group]} {
      set engine [string range $group 7 end]
      set pins($group) [list $engine/clk_core]
      set offset($group) $insertion
    } elseif {[string match sram_* $group]} {
      # An SRAM's clock pins lead its registers by the planned offset
      set pins($group) {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend pins($group) "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      set offset($group) $::clock_trunk_sram_lead
    } else {
      set pins($group) [clock_trunk_leaves $net]
      set offset($group) 0.0
    }
  }

  # The target is the latest group's mean before any pad. It stays fixed:
  # a target that followed the latest group after each round ratcheted up
  # by each pad's overshoot, to 5.5 ns in 40 rounds (run top-cts-b).
  set added 0
  set target ""
  for {set round 0} {$round < $::clock_trunk_rounds} {incr round} {
    estimate_parasitics -placement
    array unset mean
    foreach tap $::clock_trunk_taps {
      set group [lindex $tap 0]
      if {[string match sram_* $group]} {
        continue
      }
      set value [clock_trunk_mean $pins($group)]
      if {$value eq ""} {
        utl::error FLW 946 "clock_trunk: no clock arrival for group $group."
      }
      set mean($group) [expr {$value + $offset($group)}]
    }
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[lmap {group value} [array get mean] {set value}]]
    }
    # An SRAM is judged against the registers that drive and capture it
    # (sram_clock_offset): it stands at the target when it leads them by the
    # planned lead. Against the target alone, two reorder banks led their
    # own registers by only 0.75 and 0.79 ns (trial on top-place-7).
    foreach tap $::clock_trunk_taps {
      set group [lindex $tap 0]
      if {[string match sram_* $group]} {
        set lead [sram_clock_offset $::clock_trunk_sram($group)]
        set mean($group) [expr {$target - ($lead - $::clock_trunk_sram_lead)}]
      }
      if {$round == 0} {
        utl::info FLW 949 [format "Clock group %-20s before pads %.3f ns" $group $mean($group)]
      }
    }
    set padded 0
    foreach tap $::clock_trunk_taps {
      lassign $tap group inst_name net_name
      set gap [expr {$target - $mean($group)}]
      set count [expr {int(floor($gap / $::clock_trunk_pad_delay + 0.5))}]
      if {$gap <= $::clock_trunk_tolerance || $count < 1} {
        continue
      }
      # Buffers between the tap and its source, to the nearest whole pad
      set tap_inst [$block findInst $inst_name]
      set input [$tap_inst findITerm A]
      lassign [$tap_inst getLocation] x y
      for {set k 0} {$k < $count} {incr k} {
        set source [$input getNet]
        set name clock_pad_${group}_${round}_$k
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        $input disconnect
        $input connect $net
        [$buffer findITerm X] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
      }
      incr padded
    }
    if {!$padded} {
      break
    }
  }
  foreach tap $::clock_trunk_taps {
    set group [lindex $tap 0]
    utl::info FLW 947 [format "Clock group %-20s mean %.3f ns (%d pins)" $group $mean($group) [llength $pins($group)]]
  }
  utl::info FLW 948 [format "Clock balance: %d pad buffers in %d rounds, target %.3f ns." $added $round $target]
}
