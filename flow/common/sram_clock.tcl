# ============================================================================
# sram_clock.tcl : early SRAM clock branches around the tree
# ============================================================================

# The kit's SRAMs need 0.85 to 1.06 ns of hold on address, data and mask at
# the slow corner, so each SRAM clock pin is fed 0.8 to 1.0 ns ahead of the
# registers around it. The pins are taken off the clock before the tree is
# built and joined afterwards through a buffer of their own, hung on the tree
# net whose arrival comes closest to that offset. The hook lands 0.05 to
# 0.1 ns short of its aim (0.795 to 0.864 ns for an aim of 0.9 ns on the
# engine, run engine-route-1), so it aims at 0.95 ns.

set ::sram_clock_offset      0.95
set ::sram_clock_buffer      sg13g2_buf_8
set ::sram_clock_reach       250
set ::sram_clock_radius      1e9
set ::sram_clock_pin_names   {CLK A_CLK B_CLK}

proc sram_clock_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" && [string match RM_IHPSG13_* [$master getName]]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Before the tree: remember and detach every SRAM clock pin
proc sram_clock_detach {} {
  set ::sram_clock_pins {}
  foreach inst [sram_clock_macros] {
    foreach name $::sram_clock_pin_names {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[$net getSigType] ne "CLOCK" && ![string match clk_* [$net getName]]} {
        continue
      }
      lappend ::sram_clock_pins [list [$inst getName] $name [$net getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 920 "Detached [llength $::sram_clock_pins] SRAM clock pins from the tree."
}

proc sram_clock_mean {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e9} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Clock pins of the registers that drive or capture a macro
proc sram_clock_neighbours {inst_name} {
  set inputs  [get_pins -quiet $inst_name/* -filter "direction == input"]
  set outputs [get_pins -quiet $inst_name/* -filter "direction == output"]
  set registers {}
  foreach inst [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
                       [get_fanout -from $outputs -flat -endpoints_only -only_cells]] {
    if {[get_full_name $inst] eq $inst_name} {
      continue
    }
    if {![string match sg13g2_*df* [get_name [get_lib_cells -of_objects $inst]]]} {
      continue
    }
    lappend registers [get_full_name $inst]
  }
  set clock_pins {}
  foreach name [lsort -unique $registers] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin ne ""} {
      lappend clock_pins $pin
    }
  }
  return $clock_pins
}

# Nets of a clock tree, through its buffers only
proc sram_clock_tree_nets {root_net} {
  set nets [list $root_net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# After the tree: one buffer per macro, fed from the best tree net
proc sram_clock_attach {} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::sram_clock_buffer]
  estimate_parasitics -placement

  set index 0
  foreach inst [sram_clock_macros] {
    set inst_name [$inst getName]
    set pins {}
    foreach entry $::sram_clock_pins {
      lassign $entry name pin_name net_name
      if {$name eq $inst_name} {
        lappend pins [list $pin_name $net_name]
      }
    }
    if {![llength $pins]} {
      continue
    }
    set root_net [$block findNet [lindex $pins 0 1]]

    # Target arrival from the registers around the macro
    set neighbours [sram_clock_neighbours $inst_name]
    set mean [sram_clock_mean $neighbours]
    if {$mean eq ""} {
      utl::error FLW 921 "No clocked registers found around $inst_name."
    }
    set target [expr {$mean - $::sram_clock_offset}]

    # Pin centroid
    set sum_x 0
    set sum_y 0
    foreach pair $pins {
      lassign [[$inst findITerm [lindex $pair 0]] getAvgXY] ok x y
      incr sum_x $x
      incr sum_y $y
    }
    set pin_x [expr {$sum_x / [llength $pins]}]
    set pin_y [expr {$sum_y / [llength $pins]}]

    # Candidate sources: the root net and the buffer nets below it
    set best_net $root_net
    set best_error 1e9
    set best_x $pin_x
    set best_y $pin_y
    foreach net [sram_clock_tree_nets $root_net] {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$net eq $root_net} {
        set arrival 0.0
        set bterm [lindex [$net getBTerms] 0]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set from_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set from_y [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {$driver ne ""} {
        set driver_inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
          continue
        }
        # Not from another macro's own branch: hung there, the engine's
        # window clock came 0.2 ns later than its aim (run engine-route-2)
        if {[string match sram_clock_* [$driver_inst getName]]} {
          continue
        }
        set pin [get_pins -quiet [$driver_inst getName]/X]
        if {$pin eq ""} {
          continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e9} {
          continue
        }
        lassign [$driver getAvgXY] ok from_x from_y
      } else {
        continue
      }

      # Buffer delay plus about 0.1 ns per millimetre of clock wire
      set distance [expr {(abs($from_x - $pin_x) + abs($from_y - $pin_y)) / double($dbu)}]
      if {$distance > $::sram_clock_radius} {
        continue
      }
      set estimate [expr {$arrival + 0.20 + 1e-4 * $distance}]
      set error [expr {abs($estimate - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best_net $net
        set best_x $from_x
        set best_y $from_y
      }
    }

    # The buffer sits at its source, so the tree net gains one short stub
    set core [$block getCoreArea]
    set x [expr {min(max($best_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($best_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set net [sram_clock_buffer $master "sram_clock_$index" $best_net $x $y]
    foreach pair $pins {
      [$inst findITerm [lindex $pair 0]] connect $net
    }

    # A long branch is repeated at the pins to keep the slew under 0.2 ns
    set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$length > $::sram_clock_reach} {
      sram_clock_repeat $inst $master pins
    }
    utl::info FLW 922 [format "%s: registers at %.3f ns, target %.3f ns, fed from %s" \
      $inst_name $mean $target [$best_net getName]]
    incr index
  }
}

proc sram_clock_buffer {master name source x y} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net    [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# Offset of one macro: registers' mean arrival less its latest clock pin
proc sram_clock_offset {inst_name} {
  set arrivals {}
  foreach name $::sram_clock_pin_names {
    set pin [get_pins -quiet $inst_name/$name]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] ne ""} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set mean [sram_clock_mean [sram_clock_neighbours $inst_name]]
  return [expr {$mean - [tcl::mathfunc::max {*}$arrivals]}]
}

# One more buffer in series, at the macro's clock pins
proc sram_clock_repeat {inst master suffix} {
  set iterms {}
  foreach name $::sram_clock_pin_names {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  set source [[lindex $iterms 0] getNet]
  lassign [[lindex $iterms 0] getAvgXY] ok x y
  set net [sram_clock_buffer $master "[$source getName]_$suffix" $source \
    [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight]}]]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# A macro still clocked too early gets a buffer in series at its pins
proc sram_clock_trim {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::sram_clock_buffer]
  set limit  [expr {$::sram_clock_offset + 0.08}]
  for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set added 0
    foreach inst [sram_clock_macros] {
      set inst_name [$inst getName]
      set offset [sram_clock_offset $inst_name]
      if {$offset <= $limit} {
        continue
      }
      sram_clock_repeat $inst $master $pass
      utl::info FLW 924 [format "%s: offset %.3f ns, one more buffer at its pins" $inst_name $offset]
      incr added
    }
    if {!$added} {
      break
    }
  }
}

# Report each macro's clock offset against its registers
proc sram_clock_report {} {
  estimate_parasitics -placement
  foreach inst [sram_clock_macros] {
    set inst_name [$inst getName]
    set arrivals {}
    set slews {}
    foreach name $::sram_clock_pin_names {
      set pin [get_pins -quiet $inst_name/$name]
      if {$pin eq "" || [get_nets -quiet -of_objects $pin] eq ""} {
        continue
      }
      lappend arrivals [get_property $pin arrival_max_rise]
      lappend slews [get_property $pin slew_max_rise]
    }
    set own [tcl::mathfunc::max {*}$arrivals]
    utl::info FLW 923 [format "%s: clock %.3f ns, offset %.3f ns, slew %.3f ns" \
      $inst_name $own [sram_clock_offset $inst_name] [tcl::mathfunc::max {*}$slews]]
  }
}
