# ============================================================================
# eco_patch_pick.tcl : the patch's nets and pins, from the last round
# ============================================================================

# With ECO_PATCH_NETS or ECO_PATCH_PINS set to auto, the patch stage takes
# them from the last round's result, extracted and scaled for each corner
# as sign-off extracts it (eco_extract):
#
#   nets  every signal net with a pin over its slew or capacitance limit at
#         any corner; clock nets and nets with a port are left out and
#         named in the log, since a buffer beside their driver would move
#         a clock or a port budget;
#   pins  every SRAM clock pin whose port leads its registers by more than
#         ECO_PATCH_LEAD_MAX ns at the slow corner in either mode, by the
#         project's clock check (ECO_CLOCK_CHECK, scripts/clock_slew.tcl).
#
# Each named net then gets a buffer beside its driver, and each named pin a
# buffer of its own as a delay (eco_patch.tcl). The lists of top-patch-3
# were picked by hand from sign-off's report and the clock check on
# top-eco-6b; a build from an empty folder has other rounds, and so other
# nets.
#
# Inputs:  RESULTS_DIR/6_final.odb and 6_final.sdc of the last round,
#          ECO_SDC, ECO_CORNER_CAPACITANCE, ECO_PATCH_LEAD_MAX, ECO_CLOCK_CHECK
# Output:  ECO_RESULTS/7_patch_pick.tcl, which sets patch_nets and
#          patch_pins

source [file join [file dirname [info script]] eco_wires.tcl]
source $::env(SCRIPTS_DIR)/load.tcl

set input_dir $::env(RESULTS_DIR)
set results   $::env(ECO_RESULTS)
set lead_max  $::env(ECO_PATCH_LEAD_MAX)
file mkdir $results

# The routed database with its constraints less any wire load on a net, as
# in eco.tcl
eco_sdc_without_net_loads [file join $input_dir 6_final.sdc] [file join $results 7_pick_input.sdc]
file delete [file join $results 7_pick_input.odb]
file link -symbolic [file join $results 7_pick_input.odb] [file join $input_dir 6_final.odb]
set ::env(RESULTS_DIR) $results
load_design 7_pick_input.odb 7_pick_input.sdc
set ::env(RESULTS_DIR) $input_dir

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

define_process_corner -ext_model_index 0 X
eco_extract 7_pick

# ----------------------------------------------------------------------------
# Nets over their limits
# ----------------------------------------------------------------------------

set nets {}
foreach name [eco_violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::info FLW 983 "ECO patch pick leaves out $name: a port."
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    utl::error FLW 984 "ECO patch pick: pin $name over its limit has no net."
  }
  set net_name [get_full_name $net]
  set db_net [eco_find_net $net_name]
  if {$db_net eq "NULL"} {
    utl::error FLW 984 "ECO patch pick: net $net_name is not in the database."
  }
  if {[$db_net getSigType] in {POWER GROUND CLOCK} || [llength [$db_net getBTerms]]} {
    utl::info FLW 983 "ECO patch pick leaves out $name: on [$db_net getSigType] net $net_name\
      with [llength [$db_net getBTerms]] ports."
    continue
  }
  if {$net_name ni $nets} {
    utl::info FLW 982 "ECO patch pick: net $net_name, pin $name over its limit."
    lappend nets $net_name
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins that lead by too much
# ----------------------------------------------------------------------------

# The lead is read from the project's clock check (ECO_CLOCK_CHECK,
# scripts/clock_slew.tcl) on the slow corner's scaled extraction, in each
# mode, so that the patch and the check that judges it measure alike. A
# session with both corners loaded cannot give the slow corner's early
# arrivals, and eco_sram_port_leads' estimate read reorder bank 0 port B of
# top-eco-6b under 1.0 ns where the check read 1.008 ns.
set check_libs {}
set cell_dir ""
foreach lib $::env(SLOW_LIB_FILES) {
  if {[string match *sg13g2_stdcell_* [file tail $lib]]} {
    set cell_dir [file dirname $lib]
  } elseif {![string match RM_IHPSG13_* [file tail $lib]]} {
    lappend check_libs $lib
  }
}
if {$cell_dir eq ""} {
  utl::error FLW 987 "ECO patch pick: SLOW_LIB_FILES holds no standard-cell Liberty."
}
set pins {}
foreach mode {func shift} {
  set ::env(CORNER) slow
  set ::env(MODE) $mode
  set ::env(ODB) [file join $input_dir 6_final.odb]
  set ::env(SPEF) [file join $results 7_pick_slow.spef]
  set ::env(SDC) $::env(ECO_SDC)
  set ::env(MACRO_LIBS) $check_libs
  set ::env(CELL_LIB_DIR) $cell_dir
  set ::env(REPORT_DIR) [file join $results clock_check_$mode]
  set log [file join $results 7_pick_clock_$mode.log]
  catch {exec openroad -no_init -no_splash -exit -threads 4 $::env(ECO_CLOCK_CHECK) > $log 2>@1}
  set handle [open $log]
  set lines [split [read $handle] "\n"]
  close $handle
  if {![llength [lsearch -all -regexp $lines {^CLOCK SLEW (PASS|FAIL): }]]} {
    utl::error FLW 988 "ECO patch pick: the clock check gave no verdict in $mode mode ($log)."
  }
  set start [lsearch -regexp $lines {^SRAM clock advance at the slow corner}]
  if {$start < 0} {
    utl::error FLW 988 "ECO patch pick: the clock check gave no SRAM table in $mode mode ($log)."
  }
  set rows 0
  foreach line [lrange $lines [expr {$start + 2}] end] {
    if {[string trim $line] eq ""} {
      break
    }
    if {[regexp {^(\S+)\s+\S+\s+no registers$} $line -> pin]} {
      utl::info FLW 983 "ECO patch pick leaves out $pin in $mode mode: no registers."
      continue
    }
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\d+\s+\S+\s+\d+\s+(-?\d+\.\d+)$} $line -> pin lead]} {
      utl::error FLW 988 "ECO patch pick: unparsed line of the clock check: $line"
    }
    incr rows
    if {$lead > $lead_max && $pin ni $pins} {
      utl::info FLW 982 [format "ECO patch pick: pin %s leads by %.3f ns in %s mode." $pin $lead $mode]
      lappend pins $pin
    }
  }
  if {!$rows} {
    utl::error FLW 988 "ECO patch pick: the clock check listed no SRAM clock pin in $mode mode ($log)."
  }
}

set file [open [file join $results 7_patch_pick.tcl] w]
puts $file "# Written by flow/common/eco_patch_pick.tcl"
puts $file [list set patch_nets $nets]
puts $file [list set patch_pins $pins]
close $file
utl::info FLW 981 "ECO patch pick: [llength $nets] nets and [llength $pins] SRAM clock pins."
