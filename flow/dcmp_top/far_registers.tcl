# ============================================================================
# far_registers.tcl : far-strip head and return registers at the channel ends
# ============================================================================

# Each engine reaches the history strip on its far side around the engine
# cluster, through the west column (u_engine0 and 2) or the east vertical
# channel (u_engine1 and 3), since the engines block Metal1 to Metal5. After
# global placement, the engine's head registers for that strip and its
# return register from it are moved to the end of the far strip's channel in
# that column, so that the placement's repair buffers their wires along the
# channels. Left where global placement put them, beside the engines' port
# edges, their wires crossed about 5 mm over the engines, where no buffer can
# stand (runs top-place-5 and top-route-1). Placement regions were tried
# first: global placement and detailed placement kept every other cell out
# of an inclusive region, so a region over a column emptied it (DPL-0036).

source $::env(CLUSTER_TCL)

proc is_register {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
# The cells below a net, through its buffers
proc tree_loads {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } else {
        lappend loads $inst
      }
    }
  }
  return $loads
}

# Engine, far strip (0 north, 1 south) and the point of its registers
set plan [list \
  [list 0 1 $west_x $south_y] \
  [list 1 1 $east_x $south_y] \
  [list 2 0 $west_x $north_y] \
  [list 3 0 $east_x $north_y]]

# The cells of a group are set out on a grid of 10 um by two rows around
# their point; detailed placement legalizes them there
set pitch_x 10.0
set pitch_y 7.56
foreach entry $plan {
  lassign $entry engine strip px py
  set prefixes [list \
    "u_history.g_engine\[$engine\].g_head\[$strip\]." \
    "u_history.g_return\[$engine\].g_strip\[$strip\]."]
  set cells {}
  foreach inst [$block getInsts] {
    # Instance names keep the netlist's escapes before brackets
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $inst_name] == 0} {
        lappend cells $inst
        break
      }
    }
  }
  set count [llength $cells]
  if {$count < 100} {
    utl::error FLW 931 "far_registers.tcl: engine $engine has only $count far-strip cells."
  }

  # The gates that drive only these cells go with them: the far write
  # head's load select (next register or queue head) drives the head
  # register alone, but global placement put it where the registers were
  # before the move, so each of its 85 bits crossed the column three times
  # (queue to next register, next register to select, select to head), and
  # global routing of top-route-13 did not clear its overflow in the west
  # column and the east channel.
  set moving [dict create]
  foreach inst $cells {
    dict set moving [$inst getName] 1
  }
  set feeding {}
  set frontier $cells
  for {set round 0} {$round < 4 && [llength $frontier]} {incr round} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"
            || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        set driver [net_driver [root_net [$iterm getNet]]]
        if {$driver eq ""} {
          continue
        }
        set gate [$driver getInst]
        if {[dict exists $moving [$gate getName]] || [[$gate getMaster] getType] ne "CORE"
            || [is_buffer $gate] || [is_register $gate]} {
          continue
        }
        set only 1
        foreach output [$gate getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach load [tree_loads [$output getNet]] {
              if {![dict exists $moving [$load getName]]} {
                set only 0
              }
            }
          }
        }
        if {$only} {
          dict set moving [$gate getName] 1
          lappend feeding $gate
          lappend next $gate
        }
      }
    }
    set frontier $next
  }
  lappend cells {*}$feeding
  utl::info FLW 957 "Engine $engine: [llength $feeding] gates that drive only its far-strip cells join them."
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ([$iterm isOutputSignal] || [$iterm isInputSignal])} {
        take_out_tree [$iterm getNet] 64
      }
    }
  }
  set count [llength $cells]
  set columns [expr {int(ceil(sqrt($count * $pitch_y / $pitch_x)))}]
  set rows    [expr {int(ceil($count / double($columns)))}]
  set x0 [expr {$px - $columns * $pitch_x / 2.0}]
  set y0 [expr {$py - $rows * $pitch_y / 2.0}]
  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
    set x [expr {$x0 + ($index % $columns) * $pitch_x}]
    set y [expr {$y0 + ($index / $columns) * $pitch_y}]
    $inst setLocation [dbu $x] [dbu $y]
    incr index
  }
  utl::info FLW 932 [format "Engine %d: %d far-strip cells moved to (%.1f %.1f), %d by %d" \
    $engine $count $px $py $columns $rows]
}

# ----------------------------------------------------------------------------
# Dispatcher commit path
# ----------------------------------------------------------------------------

# Global placement pulls each engine's commit registers in the dispatcher
# (u_dispatch.pending*) towards that engine's port edge, in the north or the
# south channel, and spreads the registers that take one commit a cycle
# (taken_*, read_*) over both channels and the east side. The pick from the
# four pending registers then crosses the cluster in one cycle: -0.811 ns at
# sign-off in top-route-4, through a corner buffer east of the cluster. Those
# registers, and the gates in front of them that drive nothing else, join
# the dispatcher's flow table in the west column; the engines' commit
# outputs, which are registered, then have the whole cycle to reach them.
# The order registers (u_dispatch.order_*) feed the reorder on the east side
# and stay where they are. DISPATCH_TO_COLUMN = 1 turns the move on. With
# the 320 um channels the commit nets and the moved cells crowded the west
# column's middle, and global routing kept its overflow there and in the
# south channel (run top-route-8).
if {$::env(DISPATCH_TO_COLUMN)} {
  set table_x 0.0
  set table_y 0.0
  set table_count 0
  set commit_registers {}
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {![string match u_dispatch.* $inst_name]} {
      continue
    }
    set box [$inst getBBox]
    if {[string match u_dispatch.flow_* $inst_name]} {
      set table_x [expr {$table_x + [um [$box xMin]]}]
      set table_y [expr {$table_y + [um [$box yMin]]}]
      incr table_count
    } elseif {![string match u_dispatch.order_* $inst_name] && [um [$box xMin]] > $cluster_x0 - 20.0} {
      lappend commit_registers $inst
    }
  }
  if {$table_count < 100} {
    utl::error FLW 953 "far_registers.tcl: only $table_count flow-table cells in u_dispatch."
  }
  set table_x [expr {$table_x / $table_count}]
  set table_y [expr {$table_y / $table_count}]

  # The gates between the moved registers: their whole fan-in cone back to
  # registers, ports and macros, through global placement's buffers, where it
  # lies outside the column. The buffers are taken out with the bus trees
  # below. A first version that took a gate only when all its loads moved
  # left the pick's select gates east of the cluster, since the select also
  # clears the pending registers, and made the commit path worse (-1.21 ns
  # after the tree's repair, against -0.25 ns).
  set moving [dict create]
  foreach inst $commit_registers {
    dict set moving [$inst getName] $inst
  }
  # Rounds over every moved cell until none joins
  for {set round 0} {$round < 24} {incr round} {
    set joined 0
    foreach inst [dict values $moving] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        set net    [root_net $net]
        set driver [net_driver $net]
        if {$driver eq ""} {
          continue
        }
        set gate [$driver getInst]
        if {[dict exists $moving [$gate getName]] || [[$gate getMaster] getType] ne "CORE"
            || [is_buffer $gate] || [is_register $gate]
            || [um [[$gate getBBox] xMin]] <= $cluster_x0 - 20.0} {
          continue
        }
        dict set moving [$gate getName] $gate
        incr joined
      }
    }
    if {!$joined} {
      break
    }
  }
  set commit_cells [dict values $moving]
  foreach inst $commit_cells {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ([$iterm isOutputSignal] || [$iterm isInputSignal])} {
        take_out_tree [$iterm getNet] 64
      }
    }
  }
  # Set out between the flow table and the cluster, at the table's height
  set count [llength $commit_cells]
  if {$count} {
    set px [expr {($table_x + $cluster_x0) / 2.0}]
    set columns [expr {int(ceil(sqrt($count * $pitch_y / $pitch_x)))}]
    set rows    [expr {int(ceil($count / double($columns)))}]
    set x0 [expr {$px - $columns * $pitch_x / 2.0}]
    set y0 [expr {$table_y - $rows * $pitch_y / 2.0}]
    set index 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $commit_cells] {
      $inst setLocation [dbu [expr {$x0 + ($index % $columns) * $pitch_x}]] \
        [dbu [expr {$y0 + ($index / $columns) * $pitch_y}]]
      incr index
    }
  }
  utl::info FLW 954 [format "Dispatcher: %d registers and %d gates moved to (%.1f %.1f), beside the flow table" \
    [llength $commit_registers] [expr {$count - [llength $commit_registers]}] \
    [expr {($table_x + $cluster_x0) / 2.0}] $table_y]
}

# ----------------------------------------------------------------------------
# Buses to the engines of both rows
# ----------------------------------------------------------------------------

# The dispatcher's data and go registers drive all four engines, whose ports
# face the north and the south channel, so each such net's tree crossed the
# cluster (disp_go_head[8] of u_engine3 in the trial on top-place-7). Each
# net is split where the west column meets the two channels: its driver
# stays in the column, and a buffer at each corner drives the engines of
# one row. Nets that also have more than four other loads, such
# as the resets and the scan controls, are left to the repair.
set north_engines {u_engine0 u_engine1}
set south_engines {u_engine2 u_engine3}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set mid_y [expr {($cluster_y0 + $cluster_y1) / 2.0}]
set split_y [list north [expr {$cluster_y1 + 40.0}] south [expr {$cluster_y0 - 40.0}]]
# The buses' own buffer trees come out first, so that each driver's net
# reaches the engine pins directly
foreach engine [concat $north_engines $south_engines] {
  foreach iterm [[$block findInst $engine] getITerms] {
    if {[$iterm isInputSignal]} {
      take_out_tree [$iterm getNet] 16
    }
  }
}
set ::far_removed [lsort -unique $::far_removed]
if {[llength $::far_removed]} {
  remove_buffers {*}$::far_removed
}
utl::info FLW 934 "Took out [llength $::far_removed] buffers of global placement on moved and split nets."

set split 0
set done {}
foreach engine [concat $north_engines $south_engines] {
  foreach iterm [[$block findInst $engine] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[dict exists $done [$net getName]]} {
      continue
    }
    dict set done [$net getName] 1
    set loads [dict create north {} south {}]
    set others 0
    set driver ""
    foreach load [$net getITerms] {
      set name [[$load getInst] getName]
      if {[$load isOutputSignal]} {
        set driver $load
      } elseif {$name in $north_engines} {
        dict lappend loads north $load
      } elseif {$name in $south_engines} {
        dict lappend loads south $load
      } else {
        incr others
      }
    }
    if {![llength [dict get $loads north]] || ![llength [dict get $loads south]] || $others > 4 || $driver eq ""} {
      continue
    }
    # A driver that global placement left outside the column joins it at
    # its own height. Moved to the column's middle, the drivers led the
    # placed timing of top-place-10 by 1.94 ns through their inputs.
    set driver_inst [$driver getInst]
    set driver_box  [$driver_inst getBBox]
    if {[[$driver_inst getMaster] getType] eq "CORE" && [$driver_inst getPlacementStatus] eq "PLACED"
        && [um [$driver_box xMin]] > $cluster_x0 - 20.0} {
      set y [expr {min(max([um [$driver_box yMin]], $south_y), $north_y)}]
      $driver_inst setLocation [dbu [expr {$cluster_x0 - 40.0}]] [dbu $y]
    }
    foreach {side y} $split_y {
      set buffer [odb::dbInst_create $block $buffer_master "row_split_${side}_$split"]
      set row_net [odb::dbNet_create $block "row_split_${side}_${split}_net"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $row_net
      foreach load [dict get $loads $side] {
        $load disconnect
        $load connect $row_net
      }
      $buffer setLocation [dbu [expr {$west_x + 10.0 * (($split % 10) - 5)}]] \
        [dbu [expr {$y + 7.56 * ((($split / 10) % 6) - 3)}]]
      $buffer setPlacementStatus PLACED
    }
    incr split
  }
}
global_connect
utl::info FLW 933 "Split $split engine buses between the two rows of engines."
