# ============================================================================
# eco_patch.tcl : buffers on named nets of the routed database (patch stage)
# ============================================================================

# The last step of the ECO stage, for the few nets that sign-off still names
# once the rounds are done. Each net of ECO_PATCH_NETS gets one buffer
# (ECO_PATCH_MASTER) beside its driver, which then drives only that buffer;
# the buffer takes every load. Each pin of ECO_PATCH_PINS gets a buffer of
# its own (ECO_PATCH_PIN_MASTER) beside it, as a delay: the SRAM clock pin
# whose port leads its registers by over 1.0 ns. The new buffers are
# legalized with every
# other cell locked, the touched nets lose their wires, and the database is
# written for eco_held_route.py, which routes those nets alone with every
# other wire held where it is (see there).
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
#          ECO_PATCH_PINS, ECO_PATCH_PIN_MASTER, ECO_RESULTS/7_patch_pick.tcl,
#          ECO_ROUTE_DRC (the last round's 5_route_drc.rpt)
# Outputs: ECO_RESULTS/7_patch_held.odb and .def, 7_patch_nets.txt (the
#          nets to route, one a line)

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
  utl::error FLW 970 "ECO_PATCH_NETS and ECO_PATCH_PINS name nothing."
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

set touched {}
set index 0
foreach name $nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    utl::error FLW 972 "ECO patch: no net $name."
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} {
    utl::error FLW 973 "ECO patch: net $name has [llength $drivers] drivers, not one."
  }
  set driver [[sta::sta_to_db_pin $drivers] getInst]
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell $master -net $net \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name eco_patch_$index -net_name eco_patch_net_$index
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

file mkdir $results
set file [open [file join $results 7_patch_nets.txt] w]
puts $file [join $names \n]
close $file
write_db  [file join $results 7_patch_held.odb]
write_def [file join $results 7_patch_held.def]
