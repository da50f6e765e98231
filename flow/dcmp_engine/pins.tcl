# ============================================================================
# pins.tcl : engine ports on the north edge by interface
# ============================================================================

# Every port lies on the north edge, which faces the engine's channel at the
# top; mirrored engines (MX) turn it to the south channel. The input FIFO
# covers the edge above it and no signal layer crosses it vertically, so the
# ports use the free spans on either side: dispatch and scan to the west,
# clock, reset, history and reorder to the east.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set layer $::env(PORT_LAYER)
set pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double($dbu)}]

set fifo_width {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    set fifo_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  }
}
if {$fifo_width eq ""} {
  utl::error FLW 911 "No input FIFO macro found for the port spans."
}

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set die_uy  [expr {[$die yMax] / double($dbu)}]
set fifo_lx [expr {$core_lx + $::env(PORT_WEST_SPAN)}]

# Groups in order from west to east
set spans [list \
  [list [expr {$core_lx + $halo_x}] [expr {$fifo_lx - $halo_x}] {scan_* disp_*}] \
  [list [expr {$fifo_lx + $fifo_width + $halo_x}] [expr {$core_ux - $halo_x}] \
    {clk_core rst_core_n hreq_* hrsp_* hwr_* rob_*}]]

proc port_group {names pattern} {
  set found {}
  foreach name $names {
    if {[string match $pattern [regsub {\[.*} $name {}]]} {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

set names {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend names [$bterm getName]
}

set placed {}
set gap 4
foreach span $spans {
  lassign $span start end patterns
  set groups {}
  foreach pattern $patterns {
    set group [port_group $names $pattern]
    if {![llength $group]} {
      utl::error FLW 912 "Port group $pattern is empty."
    }
    lappend groups $group
  }
  set count [llength [concat {*}$groups]]
  set slots [expr {$count + $gap * ([llength $groups] - 1)}]
  set step  [expr {($end - $start) / $slots}]
  if {$step < 3 * $pitch} {
    utl::error FLW 913 "Ports $patterns need [expr {3 * $pitch * $slots}] um, the span has [expr {$end - $start}] um."
  }

  # Even spread, each port on a track of the port layer
  set slot 0
  foreach group $groups {
    foreach name $group {
      set x [expr {round(($start + $slot * $step) / $pitch) * $pitch}]
      place_pin -pin_name $name -layer $layer -location [list $x $die_uy] \
        -pin_size {0.30 1.00} -force_to_die_boundary
      lappend placed $name
      incr slot
    }
    incr slot $gap
  }
  puts [format "Ports %s: %d at %.2f um from %.2f um" $patterns $count $step $start]
}

foreach name $names {
  if {$name ni $placed} {
    utl::error FLW 914 "Port $name belongs to no port group."
  }
}
