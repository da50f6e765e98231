# ============================================================================
# eco.tcl : repair on the routed database with extracted wires
# ============================================================================

# The flow's last repair ran on global-route estimates. Here the routed
# wires are extracted, the remaining electrical and timing misses are
# repaired on the placed cells, and the signal nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Extracted wires, as sign-off sees them
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

remove_fillers

# A driver over its capacitance or slew limit gets a buffer at its pin,
# which takes the whole net
set report [file join $::env(LOG_DIR) 7_eco_violators.rpt]
report_check_types -max_slew -max_capacitance -violators > $report
set drivers {}
set file [open $report]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_property $pin direction] eq "output"} {
      lappend drivers $name
    }
  }
}
close $file

# An SRAM output may drive 64 fF, which sign-off's maximum RC reaches on
# about 300 um of wire, so a capture flop further than 150 um away gets a
# buffer at the macro pin
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] > 150.0} {
      lappend drivers [$iterm getName]
    }
  }
}
set index 0
foreach name [lsort -unique $drivers] {
  set iterm [$block findITerm $name]
  set net [$iterm getNet]
  set loads {}
  foreach load [$net getITerms] {
    if {$load ne $iterm && [$load isInputSignal]} {
      lappend loads [get_pins [$load getName]]
    }
  }
  lassign [$iterm getAvgXY] ok x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_buffer_$index -net_name eco_net_$index
  incr index
}
utl::info FLW 941 "ECO buffers $index overloaded drivers."

repair_timing -setup -setup_margin 0.0 -verbose
repair_timing -hold -hold_margin 0.0 -verbose
detailed_placement
check_placement -verbose

# Every signal net is routed again from a fresh global route. Rerouting only
# the touched nets on the database read back did not converge (run
# engine-eco-1), while the placement of the untouched cells is kept.
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr count
  }
}
utl::info FLW 940 "ECO reroutes $count nets."

source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_iterations 30 -verbose

# The router's settings as the flow's detailed routing stage gives them
set route_args {-droute_end_iter 64 -verbose 1}
foreach {name flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
                     VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                     REPAIR_PDN_VIA_LAYER -repair_pdn_vias} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend route_args $flag $::env($name)
  }
}
detailed_route {*}$route_args

# Antennas of the new wires
if {[check_antennas] > 0} {
  repair_antennas
  detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Result as the fill stage of the ECO's own results
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
orfs_write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
