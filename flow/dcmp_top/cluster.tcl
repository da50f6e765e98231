# ============================================================================
# cluster.tcl : engine cluster geometry and buffer trees of the top
# ============================================================================

# ORFS sources hooks inside a procedure, so the values that the procedures
# of the hooks read are declared global here, ahead of any hook's own setting
global block cluster_x0 cluster_x1 cluster_y0 cluster_y1 west_x east_x south_y north_y
global mid_x mid_y detour_x corner_y max_loads buffer_master placed

set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

# Engine cluster and the history strips
set engine_x0 {}
set engine_x1 {}
set engine_y0 {}
set engine_y1 {}
set strip_y   {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box    [$inst getBBox]
  if {$master eq "dcmp_engine"} {
    lappend engine_x0 [$box xMin]
    lappend engine_x1 [$box xMax]
    lappend engine_y0 [$box yMin]
    lappend engine_y1 [$box yMax]
  } elseif {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend strip_y [list [$box yMin] [$box yMax]]
  }
}
if {[llength $engine_x0] != 4 || [llength $strip_y] != 8} {
  utl::error FLW 930 "cluster.tcl: expected 4 engines and 8 history banks."
}
set core [$block getCoreArea]
set cluster_x0 [um [tcl::mathfunc::min {*}$engine_x0]]
set cluster_x1 [um [tcl::mathfunc::max {*}$engine_x1]]
set cluster_y0 [um [tcl::mathfunc::min {*}$engine_y0]]
set cluster_y1 [um [tcl::mathfunc::max {*}$engine_y1]]
set south_top  [um [tcl::mathfunc::min {*}[lmap s $strip_y {lindex $s 1}]]]
set north_low  [um [tcl::mathfunc::max {*}[lmap s $strip_y {lindex $s 0}]]]

# Column centres, and the middle of each channel's height
set west_x  [expr {([um [$core xMin]] + $cluster_x0) / 2.0}]
set east_x  [expr {$cluster_x1 + 300.0}]
set south_y [expr {($south_top + $cluster_y0) / 2.0}]
set north_y [expr {($cluster_y1 + $north_low) / 2.0}]

# Buffers that timing-driven global placement kept on a net stand where the
# net's pins were during placement, so they are taken out before the pins
# move, and the placement's repair buffers the nets again from the new
# positions (the trial route on top-place-7 overflowed on such chains).
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# The net above a chain of buffers
proc root_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
# Buffers below a net, and the count of other loads that they reach
proc buffer_tree {net} {
  set buffers {}
  set leaves 0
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
        lappend buffers [$inst getName]
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } else {
        incr leaves
      }
    }
  }
  return [list $buffers $leaves]
}
set ::far_removed {}
proc take_out_tree {net limit} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return
  }
  lassign [buffer_tree [root_net $net]] buffers leaves
  if {[llength $buffers] && $leaves <= $limit} {
    lappend ::far_removed {*}$buffers
  }
}
