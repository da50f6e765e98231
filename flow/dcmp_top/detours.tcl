# ============================================================================
# detours.tcl : nets across the engine cluster led round it
# ============================================================================

# A net with pins above and below the cluster's middle and one of them over
# the cluster's width was buffered by the placement's repair along a
# straight line across the engines, which block Metal1 to Metal5. Its
# buffers stood at the engines' edges and its wires took the 40 um channel
# between the engine columns or went through the engines, where the global
# route of top-route-2 overflowed by 9,300 gcells of no capacity. Each such
# net now gets a buffer at the column corner of each half that it reaches,
# in the west column or the east channel, whichever is nearer its pins, so
# that the repair sees wires that run along the channels.

source $::env(CLUSTER_TCL)

set mid_x [expr {($cluster_x0 + $cluster_x1) / 2.0}]
set mid_y [expr {($cluster_y0 + $cluster_y1) / 2.0}]
set detour_x [list west [expr {$cluster_x0 - 100.0}] east [expr {$cluster_x1 + 100.0}]]
set corner_y [list north $north_y south $south_y]
set max_loads 24

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [um $x] [um $y]]
}

# Pins of a net that crosses, with the driver first, or nothing
proc crossing_pins {net} {
  global cluster_x0 cluster_x1 mid_y max_loads
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} {
    return {}
  }
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > $max_loads + 1} {
    return {}
  }
  set driver {}
  set loads {}
  set halves {}
  set over 0
  foreach iterm $iterms {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return {}
    }
    lassign [pin_xy $iterm] x y
    set half [expr {$y > $mid_y ? "north" : "south"}]
    set entry [list $iterm $x $y $half]
    if {$x > $cluster_x0 && $x < $cluster_x1} {
      set over 1
    }
    dict set halves $half 1
    if {[$iterm isOutputSignal]} {
      set driver $entry
    } else {
      lappend loads $entry
    }
  }
  if {$driver eq "" || !$over || [dict size $halves] < 2} {
    return {}
  }
  return [concat [list $driver] $loads]
}

# ----------------------------------------------------------------------------
# Buffers of global placement on crossing nets
# ----------------------------------------------------------------------------

set ::far_removed {}
foreach net [$block getNets] {
  if {[llength [crossing_pins $net]]} {
    take_out_tree $net $max_loads
  }
}
set ::far_removed [lsort -unique $::far_removed]
if {[llength $::far_removed]} {
  remove_buffers {*}$::far_removed
}
utl::info FLW 950 "Took out [llength $::far_removed] buffers of global placement on nets across the cluster."

# ----------------------------------------------------------------------------
# Corner buffers
# ----------------------------------------------------------------------------

set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set placed [dict create]
proc corner_buffer {side half input} {
  global block buffer_master placed detour_x corner_y
  set index [expr {[dict exists $placed $side$half] ? [dict get $placed $side$half] : 0}]
  dict set placed $side$half [expr {$index + 1}]
  set name "detour_${side}_${half}_$index"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  # Twenty to a row, rows 7.56 um apart, centred on the corner
  set x [expr {[dict get $detour_x $side] + 8.0 * (($index % 20) - 10)}]
  set y [expr {[dict get $corner_y $half] + 7.56 * ((($index / 20) % 30) - 15)}]
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}

set crossing {}
foreach net [$block getNets] {
  set pins [crossing_pins $net]
  if {[llength $pins]} {
    lappend crossing [list $net $pins]
  }
}
set sides [dict create west 0 east 0]
foreach entry $crossing {
  lassign $entry net pins
  set xs [lmap pin $pins {lindex $pin 1}]
  set side [expr {[tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs] < 2.0 * $mid_x ? "west" : "east"}]
  dict incr sides $side
  lassign [lindex $pins 0] driver driver_x driver_y driver_half
  set far_half [expr {$driver_half eq "north" ? "south" : "north"}]

  # Through the driver's corner unless the driver is in the column already
  set feed $net
  if {$driver_x > $cluster_x0 && $driver_x < $cluster_x1} {
    set feed [corner_buffer $side $driver_half $net]
  }
  set far_net [corner_buffer $side $far_half $feed]
  foreach pin [lrange $pins 1 end] {
    lassign $pin load x y half
    if {$half eq $far_half} {
      $load disconnect
      $load connect $far_net
    }
  }
}
global_connect
utl::info FLW 951 [format "Led %d nets round the cluster, %d west and %d east." \
  [llength $crossing] [dict get $sides west] [dict get $sides east]]
