# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

# SCAN_CHAINS lists each chain as clock:scan_in_port:scan_out_port. The chains
# of one clock split its scan flip-flops into strips from west to east, and
# each strip is threaded in bands that start on the side of its scan input.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set scan_buffer [$db findMaster sg13g2_buf_2]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next NULL
    foreach name {CLK A} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_buffer {block master name net_in net_out location} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $net_in
  [$inst findITerm X] connect $net_out
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc is_tie {inst} {
  return [string match *tie* [[$inst getMaster] getName]]
}

proc is_buffer_input {iterm} {
  if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "A"} {
    return 0
  }
  set inst [$iterm getInst]
  return [expr {[$inst findITerm X] ne "NULL" && [llength [$inst getITerms]] <= 4}]
}

proc oriented {members direction} {
  if {$direction > 0} {
    return $members
  }
  return [lreverse $members]
}

proc port_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Scan flip-flops by clock
# ----------------------------------------------------------------------------

set by_clock [dict create]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    utl::error FLW 931 "Scan flip-flop [$inst getName] has no clock port behind it."
  }
  dict lappend by_clock $root $inst
}

set chains [dict create]
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock input output
  dict lappend chains $clock [list $input $output]
}
foreach clock [dict keys $by_clock] {
  if {![dict exists $chains $clock]} {
    utl::error FLW 932 "Scan flip-flops on $clock have no chain in SCAN_CHAINS."
  }
}

# ----------------------------------------------------------------------------
# Order and stitch
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set total 0
dict for {clock ports} $chains {
  if {![dict exists $by_clock $clock]} {
    utl::error FLW 933 "Clock $clock has chains but no scan flip-flops."
  }
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
  }}} [dict get $by_clock $clock]]
  set count [llength $ports]
  set size  [llength $flops]

  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $ports $chain] input_name output_name
    set input_port  [$block findBTerm $input_name]
    set output_port [$block findBTerm $output_name]
    if {$input_port eq "NULL" || $output_port eq "NULL"} {
      utl::error FLW 934 "Scan ports $input_name and $output_name must both exist."
    }
    set strip [lrange $flops [expr {$chain * $size / $count}] [expr {($chain + 1) * $size / $count - 1}]]

    # Bands from the scan input's side, alternating in direction
    set input_y [lindex [port_centre $input_port] 1]
    set from_top [expr {$input_y > ([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
    set keyed {}
    foreach inst $strip {
      lassign [centre $inst] x y
      set row [expr {$y / $band}]
      if {$from_top} {
        set row [expr {-$row}]
      }
      lappend keyed [list $row $x $inst]
    }
    set sequence {}
    set members {}
    set current {}
    set direction 1
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lassign $item row x inst
      if {$current ne "" && $row != $current} {
        lappend sequence {*}[oriented $members $direction]
        set members {}
        set direction [expr {-$direction}]
      }
      set current $row
      lappend members $inst
    }
    lappend sequence {*}[oriented $members $direction]

    # Chain input behind a port buffer
    set head_net [$input_port getNet]
    set port_buffer NULL
    foreach iterm [$head_net getITerms] {
      if {![is_buffer_input $iterm]} {
        utl::error FLW 935 "$input_name already drives [[$iterm getInst] getName]."
      }
      set port_buffer [$iterm getInst]
    }
    if {$port_buffer eq "NULL"} {
      set port_buffer [add_buffer $block $scan_buffer "scan_input_buffer_$total" \
        $head_net [odb::dbNet_create $block "scan_input_$total"] [port_centre $input_port]]
    }
    set previous [[$port_buffer findITerm X] getNet]

    # Thread the flip-flops
    set index 0
    foreach inst $sequence {
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_chain_${total}_$index"]
      }
      set previous [$output getNet]
      incr index
    }

    # Chain output: the RTL ties the port low, so the tie gives way to the chain
    set tail_net [$output_port getNet]
    set driver [driver_of $tail_net]
    set tie NULL
    if {$driver eq "NULL"} {
      add_buffer $block $scan_buffer "scan_output_buffer_$total" $previous $tail_net \
        [port_centre $output_port]
    } elseif {[is_tie [$driver getInst]]} {
      set tie [$driver getInst]
      add_buffer $block $scan_buffer "scan_output_buffer_$total" $previous $tail_net \
        [port_centre $output_port]
    } elseif {[is_buffer_input [[$driver getInst] findITerm A]] &&
              [is_tie [[driver_of [[[$driver getInst] findITerm A] getNet]] getInst]]} {
      set buffer_input [[$driver getInst] findITerm A]
      set tie [[driver_of [$buffer_input getNet]] getInst]
      $buffer_input connect $previous
    } else {
      utl::error FLW 936 "$output_name is driven by [[$driver getInst] getName], not by a tie cell."
    }
    if {$tie ne "NULL"} {
      foreach iterm [$tie getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
          $iterm disconnect
          if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
          }
        }
      }
      odb::dbInst_destroy $tie
    }

    set length [llength $sequence]
    puts $report "chain $total clock $clock in $input_name out $output_name length $length"
    foreach inst $sequence {
      puts $report "  [$inst getName]"
    }
    puts "Scan chain $total ($clock, $input_name to $output_name): $length flip-flops"
    incr total
  }
}
close $report
