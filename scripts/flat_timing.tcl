# ============================================================================
# flat_timing.tcl : top and engine netlists timed flat
# ============================================================================

# Usage: CORNER=slow|fast MODE=func|shift TOP_NETLIST=final.v TOP_SPEF=CORNER.spef
#        ENGINE_NETLIST=final.v ENGINE_SPEF=CORNER.spef [SDC=flow/dcmp_top/dcmp_top.sdc]
#        [CELL_LIB_DIR=build/tech/ihp-sg13g2/lib] [REPORT_DIR=build/flat_timing] sta -no_init -no_splash -exit -threads 4 scripts/flat_timing.tcl

set usage "Usage: CORNER=slow|fast MODE=func|shift TOP_NETLIST=V TOP_SPEF=SPEF ENGINE_NETLIST=V ENGINE_SPEF=SPEF \[SDC=FILE\] \[REPORT_DIR=DIR\] sta -no_init -exit scripts/flat_timing.tcl"

proc stop {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {CORNER MODE TOP_NETLIST TOP_SPEF ENGINE_NETLIST ENGINE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts $usage
    stop "$name is not set"
  }
}
set corner $::env(CORNER)
set mode   $::env(MODE)
if {$corner ni {slow fast}} {
  stop "unknown corner $corner"
}
if {$mode ni {func shift}} {
  stop "unknown mode $mode"
}
set sdc_file   [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/dcmp_top/dcmp_top.sdc"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flat_timing"}]
set engine_module dcmp_engine
set path_count 20

foreach name {TOP_NETLIST TOP_SPEF ENGINE_NETLIST ENGINE_SPEF} {
  if {![file isfile $::env($name)]} {
    stop "$name $::env($name) is missing"
  }
}
if {![file isfile $sdc_file]} {
  stop "SDC $sdc_file is missing"
}
file mkdir $report_dir
set prefix $report_dir/${mode}_$corner

# Liberty of the corner. The standard cells' view is the one that the flow
# and sign-off read, from the technology set-up (the flow's platform copy,
# revision 0.1.3). The kit's own folder holds a later revision (0.1.4), whose
# delays differ by about 1% a stage and whose input capacitances differ too.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir [expr {[info exists ::env(CELL_LIB_DIR)] ? $::env(CELL_LIB_DIR) : "build/tech/ihp-sg13g2/lib"}]
set corner_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix   [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set liberty [list $cell_dir/sg13g2_stdcell_$corner_suffix.lib]

set macros {}
foreach netlist [list $::env(TOP_NETLIST) $::env(ENGINE_NETLIST)] {
  set handle [open $netlist]
  foreach {match} [regexp -all -inline {\mRM_IHPSG13_\w+} [read $handle]] {
    dict set macros $match 1
  }
  close $handle
}
foreach macro [dict keys $macros] {
  lappend liberty $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}
foreach file $liberty {
  if {![file isfile $file]} {
    stop "Liberty $file is missing"
  }
  read_liberty $file
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The engine's own netlist takes the place of its abstract, so no engine
# Liberty may be loaded here.
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dcmp_top

set engines {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $engine_module} {
    lappend engines [get_full_name $cell]
  }
}
if {![llength $engines]} {
  stop "no instance of $engine_module under dcmp_top"
}
foreach engine [lsort $engines] {
  set count [llength [get_cells -quiet $engine/*]]
  if {!$count} {
    stop "$engine holds no cells, so its netlist was not linked"
  }
  puts "$engine: $count cells from $::env(ENGINE_NETLIST)"
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The hierarchy divider is taken from each SPEF's header for the read alone,
# because the engine paths below are written with '/'
proc read_parasitics_file {file args} {
  set handle [open $file]
  set header [read $handle 4096]
  close $handle
  set divider /
  regexp -line {^\*DIVIDER\s+(\S)} $header -> divider
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

proc read_parasitics {engines} {
  read_parasitics_file $::env(TOP_SPEF)
  foreach engine $engines {
    read_parasitics_file $::env(ENGINE_SPEF) -path $engine
  }
}

# The SDC measures port budgets from the propagated clock arrival, so the
# parasitics come first. Its set_load then changes port nets, which OpenSTA
# times correctly only once the SPEF is read again.
read_parasitics $engines

# IDEAL_CLOCKS=1 serves only a database before its clock tree
set ideal_clocks [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS) eq "1"}]
set ::clock_tree_built [expr {!$ideal_clocks}]
set ::env(SDC_MODE) $mode
read_sdc $sdc_file
if {!$ideal_clocks} {
  set_propagated_clock [all_clocks]
}
read_parasitics $engines

# Drivers without parasitics, leaving out nets that nothing reads (the write
# ports' unused SRAM outputs)
report_parasitic_annotation -report_unannotated > $prefix.annotation.txt
set handle [open $prefix.annotation.txt]
set annotation [split [read $handle] "\n"]
close $handle
if {![regexp {^Found \d+ unannotated drivers} [lindex $annotation 0]]} {
  stop "unparsed annotation report $prefix.annotation.txt"
}
set unannotated {}
foreach line [lrange $annotation 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    if {[get_ports -quiet $name] eq ""} {
      stop "unannotated driver $name is not in the design"
    }
    lappend unannotated $name
    continue
  }
  # Dummy clock loads have no net at all
  if {[catch {$pin net} net] || $net in {"" NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Flat timing %s %s: worst setup slack %.3f ns, worst hold slack %.3f ns%s" $mode $corner $setup $hold \
  [expr {$ideal_clocks ? " (ideal clocks, not a sign-off figure)" : ""}]]
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $prefix.setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $prefix.hold.rpt

# ----------------------------------------------------------------------------
# Paths across an engine boundary
# ----------------------------------------------------------------------------

proc engine_of {name engines} {
  foreach engine $engines {
    if {[string match $engine/* $name]} {
      return $engine
    }
  }
  return ""
}

set boundary_nets {}
foreach engine $engines {
  foreach pin [get_pins $engine/*] {
    if {![catch {$pin net} net] && $net ni {"" NULL}} {
      lappend boundary_nets $net
    }
  }
}

set crossing_count 0
foreach {side label} {max setup min hold} {
  set ends [find_timing_paths -through $boundary_nets -path_delay $side \
              -group_path_count [expr {20 * $path_count}] -endpoint_path_count 1 -sort_by_slack]
  set rows {}
  foreach end $ends {
    set start_pin [get_property $end startpoint]
    set stop_pin  [get_property $end endpoint]
    set start [get_full_name $start_pin]
    set stop  [get_full_name $stop_pin]
    if {[engine_of $start $engines] eq [engine_of $stop $engines]} {
      continue
    }
    lappend rows [list [sta::time_sta_ui [$end slack]] $start $stop $start_pin $stop_pin]
    if {[llength $rows] == $path_count} {
      break
    }
  }
  incr crossing_count [llength $rows]
  puts ""
  puts "Worst $label paths across an engine boundary ($mode, $corner)"
  puts [format "%9s  %-60s %s" "Slack ns" "Startpoint" "Endpoint"]
  foreach row $rows {
    lassign $row slack start stop
    puts [format "%9.3f  %-60s %s" $slack $start $stop]
  }
  if {[llength $rows]} {
    lassign [lindex $rows 0] slack start stop start_pin stop_pin
    report_checks -path_delay $side -from $start_pin -to $stop_pin \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $prefix.boundary_$label.rpt
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set problems {}
if {$setup < 0} {
  lappend problems [format "setup slack %.3f ns" $setup]
}
if {$hold < 0} {
  lappend problems [format "hold slack %.3f ns" $hold]
}
if {[llength $unannotated]} {
  lappend problems "[llength $unannotated] loaded nets without parasitics, such as [lindex $unannotated 0]"
}
if {!$crossing_count} {
  lappend problems "no path crosses an engine boundary"
}
puts ""
if {[llength $problems]} {
  stop "$mode $corner: [join $problems {, }]"
}
puts "FLAT TIMING PASS: $mode $corner"
