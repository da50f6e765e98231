# ============================================================================
# post_cts.tcl : early SRAM clocks, port budgets, timing repair
# ============================================================================

source $::env(SRAM_CLOCK_TCL)

# Port delays count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(DCMP_TOP_SDC)
set_propagated_clock [all_clocks]

# Clock buffers over the fanout limit
# The tree builder drove 16 leaf buffers from the root buffer of some gated
# branches (12 roots in top-route-4), over the Liberty limit of 8. Each such
# root's loads are split by x into groups of at most 8, each behind a buffer
# of the root's own size, ahead of the balancing below.
set block [ord::get_db_block]
set split_roots 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {$driver eq "" || [llength $loads] <= 8 || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set master [[$driver getInst] getMaster]
  set loads  [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size   [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name "clock_split_${split_roots}_$group"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  incr split_roots
}
global_connect
utl::info FLW 952 "Split the loads of $split_roots clock buffers over a fanout of 8."

# Scan inputs
# The chains are stitched after placement, so a scan input whose first
# flip-flop stands near its pin gets no buffer from the repair: sign-off's
# electrical check failed scan_in[4] of top-route-5 for a port that meets
# logic directly. Each such input gets a buffer at its pin, with
# SCAN_PORT_BUFFERS = 1 (off until a routed run has taken it).
if {$::env(SCAN_PORT_BUFFERS)} {
  set port_buffers 0
  set port_master [[ord::get_db] findMaster sg13g2_buf_4]
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$bterm getNet]
    set direct {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend direct $iterm
      }
    }
    if {![llength $direct]} {
      continue
    }
    set box  [[lindex [$bterm getBPins] 0] getBBox]
    set name "scan_port_buffer_$port_buffers"
    set buffer [odb::dbInst_create $block $port_master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $direct {
      $iterm disconnect
      $iterm connect $output
    }
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$port_master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$port_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr port_buffers
  }
  utl::info FLW 956 "Buffered $port_buffers scan inputs at their pins."
}

# Far leaves
# The tree builder left some leaf buffers up to 1.5 mm from their registers
# where one gated clock's registers spread along a strip (the data clock of
# u_history.g_bank[4]'s arbiter in top-route-5): sign-off read 411 ps of
# clock slew there at the typical corner (limit 150 ps) and a hold miss of
# 68 ps on the late clock. The loads of a tree buffer that lie over
# CLOCK_REACH_UM from it are moved behind a chain of buffers of its size, one
# every 400 um on the way to their centre, ahead of the balancing below. It
# is off (0): at 500 um the repair after the tree added 869 hold buffers
# against 292, and global routing did not converge (run top-route-8).
if {$::env(CLOCK_REACH_UM) > 0} {
  set far_chains 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $dx) + abs($y - $dy) > [clock_trunk_dbu $::env(CLOCK_REACH_UM)]} {
          lappend far [list $x $y $iterm]
        }
      }
    }
    if {![llength $far]} {
      continue
    }
    set cx [expr {round([tcl::mathop::+ {*}[lmap f $far {lindex $f 0}]] / double([llength $far]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap f $far {lindex $f 1}]] / double([llength $far]))}]
    set length [expr {abs($cx - $dx) + abs($cy - $dy)}]
    set steps  [expr {max(1, int(ceil($length / double([clock_trunk_dbu 400.0]))))}]
    set master [[$driver getInst] getMaster]
    set feed   $net
    for {set step 1} {$step <= $steps} {incr step} {
      set name   "clock_reach_${far_chains}_$step"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "${name}_net"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm X] connect $output
      set fraction [expr {$step / double($steps)}]
      $buffer setLocation [expr {round($dx + ($cx - $dx) * $fraction)}] [expr {round($dy + ($cy - $dy) * $fraction)}]
      $buffer setPlacementStatus PLACED
      set feed $output
    }
    foreach member $far {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $feed
    }
    incr far_chains
  }
  global_connect
  utl::info FLW 955 "Led the far loads of $far_chains clock buffers through chains of buffers."
}

# Every channel's registers, each engine's through its view and each SRAM's
# lead, to the latest group's mean arrival
clock_trunk_balance
detailed_placement
global_connect
sram_clock_report
source $::env(SRAM_OUTPUTS_TCL)

# Setup repair is bounded to 1,000 iterations. On the first trees it stalled
# between -6.6 and -7.2 ns on the flow table's commit update, which took a
# pipeline stage instead (runs top-route-1 and top-place-7); bounded to 300
# iterations and 20% of the endpoints, it left 36 endpoints at up to -0.39 ns
# (run top-cts-b's last trial). Hold is repaired in full.
#
# The placement's repair, with ideal clocks, left strings of size-1
# rebuffer cells in series, each a few microns from the one before it: 24 in
# a row, 3.1 ns, on the worst path after the tree in top-route-12, which
# the repair below did not take out. Such a string adds delay and drives no
# wire, so every rebuffer cell whose input net has no other load and is
# driven by a buffer within REBUFFER_STRING_UM comes out before the repair.
proc rebuffer_strings {block reach} {
  set strings {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]] ||
        ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    lassign [[$inst findITerm A] getAvgXY] found x y
    if {abs($x - $dx) + abs($y - $dy) <= $reach} {
      lappend strings [$inst getName]
    }
  }
  return $strings
}
set strings [rebuffer_strings $block [clock_trunk_dbu $::env(REBUFFER_STRING_UM)]]
if {[llength $strings]} {
  remove_buffers {*}$strings
}
utl::info FLW 963 "Took out [llength $strings] rebuffer cells in series before the setup repair."

#
# The repair runs without its buffering move. With it, the repair on
# top-route-13's tree put a new string of 20 size-1 rebuffer cells on the
# worst path and ended at -0.594 ns by its own count, where a session of
# its own read -1.306 ns on the result; with the strings taken out the same
# database read -0.710 ns, and the repair again from there ended at
# -0.579 ns with the move and at -0.048 ns without it (-0.083 ns after
# legalization), with no string left.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_iterations 1000 -sequence "unbuffer,sizeup,swap,clone,split" -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -verbose
detailed_placement
global_connect
check_placement -verbose
utl::info FLW 964 "Rebuffer cells in series after the repairs: [llength [rebuffer_strings $block [clock_trunk_dbu $::env(REBUFFER_STRING_UM)]]]."

sram_clock_report
report_clock_skew
