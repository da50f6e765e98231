# ============================================================================
# ci_checks.tcl : constraint, placement and supply checks, one mode
# ============================================================================

# Libraries and database
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CI_ODB)
set out  $::env(CI_OUT)
set mode $::env(CI_MODE)

# Constraints as sign-off reads them, or as the flow reads them
if {$mode ne "flow"} {
  set ::env(SDC_MODE) $mode
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints, missing delays, clocks and loops
check_setup -verbose > $out/check_setup_$mode.txt

if {$mode ne "flow"} {
  exit
}

# Placement and macros
set block [ord::get_db_block]
set legal [expr {![catch {check_placement -verbose -report_file_name $out/placement.txt} message]}]
set report [open $out/layout.txt w]
puts $report "placement [expr {$legal ? "legal" : "illegal: $message"}]"

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts $report "macro [$inst getName] outside the core"
  }
  if {$x % $grid || $y % $grid} {
    puts $report "macro [$inst getName] off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts $report "macro [$inst getName] not fixed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts $report "macro [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Supplies
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] -error_file $out/grid_[$net getName].txt} message]} {
    puts $report "supply [$net getName] grid: $message"
  }
}
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose <= 20} {
        puts $report "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
close $report

# Timing at placement
set timing [open $out/timing.txt w]
foreach corner $::env(CORNERS) {
  puts $timing [format "corner %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $timing
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $out/paths_setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 > $out/paths_hold_fast.txt
