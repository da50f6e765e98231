# ============================================================================
# clock_slew.tcl : clock-network slew and SRAM clock advance
# ============================================================================

# Usage: CORNER=slow|typical|fast MODE=func|shift ODB=6_final.odb SPEF=CORNER.spef
#        SDC=flow/LEVEL/LEVEL.sdc [MACRO_LIBS="block views of the corner"] [CELL_LIB_DIR=build/tech/ihp-sg13g2/lib]
#        [REPORT_DIR=build/clock_slew] openroad -no_init -no_splash -exit -threads 4 scripts/clock_slew.tcl

set usage "Usage: CORNER=slow|typical|fast MODE=func|shift ODB=ODB SPEF=SPEF SDC=SDC \[MACRO_LIBS=LIBS\] \[REPORT_DIR=DIR\] openroad -no_init -exit scripts/clock_slew.tcl"

proc stop {message} {
  puts "CLOCK SLEW FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {CORNER MODE ODB SPEF SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts $usage
    stop "$name is not set"
  }
}
set corner $::env(CORNER)
set mode   $::env(MODE)
if {$corner ni {slow typical fast}} {
  stop "unknown corner $corner"
}
if {$mode ni {func shift}} {
  stop "unknown mode $mode"
}
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/clock_slew"}]
foreach file [concat $::env(ODB) $::env(SPEF) $::env(SDC) $macro_libs] {
  if {![file isfile $file]} {
    stop "$file is missing"
  }
}
file mkdir $report_dir

# Targets of the specification: SRAM clock slew at the slow corner, and the
# SRAM clock ahead of its registers
set sram_slew_limit   0.200
set sram_advance_low  0.8
set sram_advance_high 1.0
set worst_count       20

# ----------------------------------------------------------------------------
# Design and views of the corner
# ----------------------------------------------------------------------------

read_db $::env(ODB)

# The standard cells' view is the one that the flow and sign-off read, from
# the technology set-up; the kit's own folder holds a later revision
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir [expr {[info exists ::env(CELL_LIB_DIR)] ? $::env(CELL_LIB_DIR) : "build/tech/ihp-sg13g2/lib"}]
set cell_suffix [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set liberty [list $cell_dir/sg13g2_stdcell_$cell_suffix.lib]
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set blocks [$master getName] 1
  }
}
foreach master [dict keys $blocks] {
  if {[string match RM_IHPSG13_* $master]} {
    lappend liberty $kit/sg13g2_sram/lib/${master}_$sram_suffix.lib
  }
}
foreach file [concat $liberty $macro_libs] {
  if {![file isfile $file]} {
    stop "Liberty $file is missing"
  }
  read_liberty $file
}
foreach master [dict keys $blocks] {
  if {[get_lib_cells -quiet */$master] eq ""} {
    stop "macro $master has no Liberty view (MACRO_LIBS)"
  }
}

# Clock-path slew limits set by the SDC
set ::clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    foreach word $args {
      if {[string is double -strict $word]} {
        lappend ::clock_path_limits $word
        break
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# The SDC measures port budgets from the propagated clock arrival, so the
# parasitics come first. Its set_load then changes port nets, which OpenSTA
# times correctly only once the SPEF is read again.
# The hierarchy divider is taken from the SPEF's header for the read alone
proc read_parasitics {file} {
  set handle [open $file]
  set header [read $handle 4096]
  close $handle
  set divider /
  regexp -line {^\*DIVIDER\s+(\S)} $header -> divider
  sta::set_path_divider $divider
  read_spef $file
  sta::set_path_divider /
}

read_parasitics $::env(SPEF)
set ::clock_tree_built 1
set ::env(SDC_MODE) $mode
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics $::env(SPEF)

if {[llength $::clock_path_limits]} {
  set clock_limit [tcl::mathfunc::min {*}$::clock_path_limits]
  puts "Clock-path slew limit from the SDC: $clock_limit ns at every corner, SRAM clock pins $sram_slew_limit ns at the slow corner"
} else {
  set clock_limit ""
  puts "The SDC sets no clock-path slew limit: SRAM clock pins held to $sram_slew_limit ns at the slow corner"
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

proc arrival {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [expr {($late + $early) / 2.0}]
}

proc is_sram {inst} {
  return [string match RM_IHPSG13_* [get_property $inst ref_name]]
}

proc is_block {inst} {
  return [dict exists $::blocks [get_property $inst ref_name]]
}

proc kind_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [get_cells -of_objects $pin]
  set cell [get_lib_cells -of_objects $inst]
  if {[is_sram $inst]} {
    return sram
  }
  if {[is_block $inst]} {
    return block
  }
  if {[string match *lgcp* [get_property $inst ref_name]]} {
    return gate
  }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return buffer
  }
  if {[get_property $pin is_register_clock]} {
    return register
  }
  return other
}

# Every pin that the clocks reach, up to and including the sinks
sta::worst_slack_cmd max
set clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_pins [get_full_name $source] $source
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    dict set clock_pins [get_full_name $pin] $pin
  }
}
if {![dict size $clock_pins]} {
  stop "no clock network found"
}

set rows {}
set counts {}
set over {}
dict for {name pin} $clock_pins {
  set kind [kind_of $pin]
  set slew [get_property $pin slew_max]
  set limit $clock_limit
  if {$kind eq "sram" && $corner eq "slow" && ($limit eq "" || $limit > $sram_slew_limit)} {
    set limit $sram_slew_limit
  }
  dict incr counts $kind
  lappend rows [list $slew $kind $name $limit]
  if {$limit ne "" && $slew > $limit} {
    lappend over [list $slew $kind $name $limit]
  }
}
set rows [lsort -real -decreasing -index 0 $rows]

puts ""
puts "Clock network at the $corner corner, $mode mode: [dict size $clock_pins] pins ([join [lmap {kind count} $counts {string cat "$count $kind"}] {, }])"
puts [format "%-9s %9s %9s  %s" Kind "Slew ns" "Limit ns" Pin]
foreach row [lrange $rows 0 [expr {$worst_count - 1}]] {
  lassign $row slew kind name limit
  puts [format "%-9s %9.3f %9s  %s" $kind $slew $limit $name]
}
foreach kind [lsort [dict keys $counts]] {
  set worst [lsearch -inline -index 1 $rows $kind]
  puts [format "Worst %-8s %.3f ns at %s" $kind [lindex $worst 0] [lindex $worst 2]]
}
set handle [open $report_dir/${mode}_$corner.slew.txt w]
foreach row $rows {
  lassign $row slew kind name limit
  puts $handle [format "%-9s %9.4f %9s  %s" $kind $slew $limit $name]
}
close $handle

# ----------------------------------------------------------------------------
# SRAM clock advance
# ----------------------------------------------------------------------------

# For each SRAM port, the registers that launch into its inputs and capture
# its outputs, and the mean of their clock arrivals
proc register_clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    if {[is_block $cell]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  if {![llength $pins]} {
    return ""
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

set advance_misses {}
puts ""
puts "SRAM clock advance at the $corner corner (target $sram_advance_low to $sram_advance_high ns early at the slow corner)"
puts [format "%-52s %8s %8s %5s %8s %5s %8s" "SRAM clock pin" "SRAM ns" "Launch" "regs" "Capture" "regs" "Early ns"]
foreach inst [lsort [lmap cell [get_cells *] {expr {[is_sram $cell] ? [get_full_name $cell] : [continue]}}]] {
  foreach clock_pin [get_pins $inst/*CLK] {
    set port_name [get_property $clock_pin lib_pin_name]
    if {[string match *BIST* $port_name] || ![dict exists $clock_pins [get_full_name $clock_pin]]} {
      continue
    }
    set prefix [string range $port_name 0 end-3]
    set inputs  {}
    set outputs {}
    foreach pin [get_pins $inst/${prefix}*] {
      set name [get_property $pin lib_pin_name]
      if {[string match *BIST* $name] || $name eq $port_name} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    set launch  [register_clock_pins [get_fanin -to $inputs -flat -startpoints_only -only_cells]]
    set capture [register_clock_pins [get_fanout -from $outputs -flat -endpoints_only -only_cells]]
    set sram_arrival [arrival $clock_pin]
    set launch_mean  [mean_arrival $launch]
    set capture_mean [mean_arrival $capture]
    set mean [mean_arrival [concat $launch $capture]]
    if {$mean eq ""} {
      puts [format "%-52s %8.3f   no registers" [get_full_name $clock_pin] $sram_arrival]
      continue
    }
    set early [expr {$mean - $sram_arrival}]
    set launch_text  -
    set capture_text -
    if {$launch_mean ne ""} {
      set launch_text [format %.3f $launch_mean]
    }
    if {$capture_mean ne ""} {
      set capture_text [format %.3f $capture_mean]
    }
    puts [format "%-52s %8.3f %8s %5d %8s %5d %8.3f" [get_full_name $clock_pin] $sram_arrival \
      "$launch_text" [llength $launch] "$capture_text" [llength $capture] $early]
    if {$corner eq "slow" && ($early < $sram_advance_low || $early > $sram_advance_high)} {
      lappend advance_misses [format "%s %.3f ns" [get_full_name $clock_pin] $early]
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
set problems {}
if {[llength $over]} {
  set worst [lindex [lsort -real -decreasing -index 0 $over] 0]
  lappend problems [format "%d clock pins over their slew limit, worst %.3f ns at %s (limit %s)" \
    [llength $over] [lindex $worst 0] [lindex $worst 2] [lindex $worst 3]]
}
if {[llength $advance_misses]} {
  lappend problems "[llength $advance_misses] SRAM clock pins outside the advance target, such as [lindex $advance_misses 0]"
}
if {[llength $problems]} {
  stop "$mode $corner: [join $problems {; }]"
}
puts "CLOCK SLEW PASS: $mode $corner"
