# ============================================================================
# eco.tcl : repair on the routed database with extracted wires
# ============================================================================

# The flow's last repair ran on global-route estimates, which run short on
# the top's long channel wires (signoff/pending, layer_rc). Here the routed
# database is extracted as sign-off extracts it (OpenRCX with the kit's
# rules, read for each corner), the remaining misses are repaired, and the
# nets that the repair touched are routed again:
#
#   1. clock nets whose far loads exceed the clock slew limit get a chain of
#      buffers towards those loads;
#   2. ports that meet logic directly get a buffer at the pin;
#   3. repeaters on long routed nets, strings of small buffers thinned out,
#      delays ahead of clock leaves and SRAM clocks (eco_wires.tcl); then
#      slew and capacitance by sizing, setup by sizing, then hold;
#   4. the new and resized cells are legalized with every other cell locked;
#   5. the touched nets are routed again globally; then with
#      ECO_ROUTE = flow every signal wire is taken out and the result is
#      written as the global routing stage's database, for the flow's own
#      detailed routing stage (flow.mk); with ECO_ROUTE = held the touched
#      nets alone are routed after this session, with every other wire
#      held (eco_held_route.py); with ECO_ROUTE = incremental the touched
#      nets are routed in detail in this session.

source [file join [file dirname [info script]] eco_wires.tcl]
source $::env(SCRIPTS_DIR)/load.tcl

# The routed database is read with its constraints less any wire load on a
# net: an earlier round's estimate for a net that had no wire then, which
# would stand in place of the extracted wire (set_load on a net overrides
# its parasitics: 0.96 ns of slew read as 0.034 ns under set_load 0)
set input_dir $::env(RESULTS_DIR)
file mkdir $::env(ECO_RESULTS)
eco_sdc_without_net_loads [file join $input_dir 6_final.sdc] [file join $::env(ECO_RESULTS) 7_eco_input.sdc]
file delete [file join $::env(ECO_RESULTS) 7_eco_input.odb]
file link -symbolic [file join $::env(ECO_RESULTS) 7_eco_input.odb] [file join $input_dir 6_final.odb]
set ::env(RESULTS_DIR) $::env(ECO_RESULTS)
load_design 7_eco_input.odb 7_eco_input.sdc
set ::env(RESULTS_DIR) $input_dir

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block    [ord::get_db_block]
set results  $::env(ECO_RESULTS)
set route    [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "incremental"}]
set corners  $::env(CORNERS)

# Clock slew limit of sign-off's clocks check (150 ps at the typical
# corner), held here at the slow corner, for register clock pins only
set clock_slew_limit 0.15

# Layers and capacities of the flow's global route
source $::env(FASTROUTE_TCL)
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
  foreach entry $::env(GRT_LAYER_ADJUSTMENTS) {
    lassign [split $entry :] layer adjustment
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X

# Worst and total slack at every corner, slew and capacitance misses, and the
# worst clock pin slew, as FLW-0945 lines that the run records quote
proc eco_report {tag} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    utl::info FLW 945 [format "ECO %s %s: setup %.3f ns, hold %.3f ns" $tag $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  set file [file join $::env(ECO_RESULTS) eco_$tag.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  report_tns
  utl::info FLW 946 "ECO $tag: [eco_clock_misses] clock pins over $::clock_slew_limit ns."
}

# Register clock pins over the clock slew limit, at any corner; clock gates
# (whose clock pin is CLK too) are left out, since a chain ahead of a gate
# delays its whole branch: the trial that chained them missed hold by
# 0.21 ns behind the gate of u_history.g_bank[4]'s data clock
proc eco_clock_misses {} {
  set ::clock_slew_misses {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {[get_property $pin slew_max] > $::clock_slew_limit} {
      lappend ::clock_slew_misses $pin
    }
  }
  return [llength $::clock_slew_misses]
}

eco_extract 7_eco_before
eco_report before

remove_fillers

# ----------------------------------------------------------------------------
# What the routing must redo: a signature of every net's pins and places
# ----------------------------------------------------------------------------

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/$x/$y/[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set signatures [dict create]
foreach net [$block getNets] {
  dict set signatures [$net getName] [net_signature $net]
}
set placed [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set placed [$inst getName] "[[$inst getMaster] getName] $x $y"
}

# The incremental global route serves the modes that keep wires. With
# ECO_ROUTE = flow every wire goes anyway, and the round is routed globally
# afresh (step 5): on top-route-16, whose first round took out 2,706
# buffers and put in 384 repeaters, the incremental route ended in a
# segmentation fault (grt::GlobalRouter::updateDirtyRoutes) after 3,362
# nets had lost their wires
if {$route ne "flow"} {
  global_route -start_incremental
}

# ----------------------------------------------------------------------------
# 1. Far clock loads
# ----------------------------------------------------------------------------

# The tree builder left leaf buffers of one gated clock of the south strip up
# to 1.5 mm from their registers (the data clock of u_history.g_bank[4]'s
# arbiter, run top-route-5): sign-off read 411 ps of clock slew there and a
# hold miss on the late clock. Here only the nets whose loads miss the clock
# slew limit on the extracted wires are mended: their loads over 300 um from
# the driver move behind a chain of buffers of the driver's size, one every
# 400 um towards their centre. Chains on every clock net with a load over
# 500 um (top-route-8) tripled the hold buffers.

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set chained 0
set chain_buffers 0
set nets {}
foreach pin $::clock_slew_misses {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} {
    lappend nets $net
  }
}
foreach net [lsort -unique $nets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) > [um 300.0]} {
        lappend far [list $x $y $iterm]
      }
    }
  }
  if {![llength $far]} {
    utl::warn FLW 947 "Clock net [$net getName] misses the slew limit with no load over 300 um."
    continue
  }
  set cx [expr {round([tcl::mathop::+ {*}[lmap f $far {lindex $f 0}]] / double([llength $far]))}]
  set cy [expr {round([tcl::mathop::+ {*}[lmap f $far {lindex $f 1}]] / double([llength $far]))}]
  set length [expr {abs($cx - $dx) + abs($cy - $dy)}]
  set steps  [expr {max(1, int(ceil($length / double([um 400.0]))))}]
  set master [[$driver getInst] getMaster]
  set source $net
  for {set step 1} {$step <= $steps} {incr step} {
    set name "eco_clock_${chained}_$step"
    lassign [eco_cell $master $name] buffer output
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $output
    set x [expr {$dx + ($cx - $dx) * $step / $steps}]
    set y [expr {$dy + ($cy - $dy) * $step / $steps}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set source $output
    incr chain_buffers
  }
  foreach entry $far {
    set iterm [lindex $entry 2]
    $iterm disconnect
    $iterm connect $source
  }
  incr chained
}
global_connect
utl::info FLW 948 "ECO chains $chained clock nets with $chain_buffers buffers."

# ----------------------------------------------------------------------------
# 2. Ports that meet logic
# ----------------------------------------------------------------------------

# Scan chains are stitched after placement, so a scan input whose first
# flip-flop stands near its pin got no buffer (scan_in[4] of top-route-5).
# A port may meet buffers and hold delay cells; any other load (a gate, a
# flip-flop, an engine pin) moves behind a buffer at the pin, with the
# antenna diodes beside it
set port_master [[ord::get_db] findMaster sg13g2_buf_8]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set direct {}
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      continue
    }
    lappend direct $iterm
    if {$master ne "sg13g2_antennanp"} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set box  [[lindex [$bterm getBPins] 0] getBBox]
  set name "eco_port_buffer_$port_buffers"
  lassign [eco_cell $port_master $name] buffer output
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
global_connect
utl::info FLW 949 "ECO buffers $port_buffers input ports at their pins."

# ----------------------------------------------------------------------------
# 3. Electrical and timing repair
# ----------------------------------------------------------------------------

# The repair keeps the extracted wires valid: it resizes cells in place and
# adds only hold buffers, whose nets are short. Nets that a repair makes get
# no parasitics in a session that reads SPEF (EST-0027), and in the trial
# that let repair_design buffer long wires, its buffers of size 1 on
# unestimated wires cost the routed top up to 1.4 ns on one stage (the flow's
# report read -4.37 ns of setup).
#
# Slew and capacitance: the driver of each net that misses its limit takes
# the strongest cell of its kind up to four times its drive, in up to three
# rounds. Macro and port drivers stay. The slew limit is held 20% under the
# constraints' 0.75 ns here, since routing again moves the wires.
proc eco_stronger {master} {
  if {![regexp {^(.*)_(\d+)$} [$master getName] -> base drive]} {
    return ""
  }
  set best ""
  foreach size {2 4 8 16} {
    if {$size <= $drive || $size > 4 * $drive} {
      continue
    }
    set candidate [[ord::get_db] findMaster ${base}_$size]
    set usable [expr {$candidate ne "NULL"}]
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern ${base}_$size]} {
        set usable 0
      }
    }
    if {$usable} {
      set best $candidate
    }
  }
  return $best
}

set block [ord::get_db_block]
set upsized 0
set_max_transition 0.6 [current_design]

# Long wires and buffer strings first, then the clock delays on the timing
# that they leave. A string off the worst path to its endpoint is seen
# once the worst one is gone, so the nets are found again, up to three
# times, while the last pass changed something.
for {set pass 0} {$pass < 3} {incr pass} {
  set critical [eco_critical_nets $::env(ECO_SETUP_MARGIN) [eco_violators]]
  set changes 0
  if {$::env(ECO_REPEATER_LENGTH) > 0} {
    incr changes [eco_repeaters $critical]
  }
  if {$::env(ECO_CHAIN_LENGTH) > 0} {
    incr changes [eco_collapse_chains $critical]
  }
  if {!$changes} {
    break
  }
}
if {$::env(ECO_SKEW_MAX) > 0} {
  eco_clock_delays
}
if {$::env(ECO_SRAM_LEAD_MAX) > 0} {
  eco_sram_leads
}
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach name [eco_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      lappend drivers [get_property [get_cells -of_objects $driver] full_name]
    }
  }
  set changed 0
  foreach name [lsort -unique $drivers] {
    set inst [eco_find_inst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set master [eco_stronger [$inst getMaster]]
    if {$master ne ""} {
      $inst swapMaster $master
      incr changed
    }
  }
  incr upsized $changed
  if {!$changed} {
    break
  }
}
utl::info FLW 938 "ECO upsizes $upsized drivers for slew and capacitance; [llength [eco_violators]] pins still over 0.6 ns."

# A net that still misses gets a buffer of size 16 beside its driver, which
# takes all its loads: a strong driver for the wire whatever its length,
# which the session cannot estimate (a size 16 buffer drives about 2 mm of
# the channels' wire within the limit). After upsizing
# alone, sign-off still read 40 slew misses at the slow corner (top-eco-1),
# up to 1.98 ns, behind drivers that were already at their largest size or
# macro pins.
set slew_master [[ord::get_db] findMaster sg13g2_buf_16]
set slew_buffers 0
set nets {}
foreach name [eco_violators] {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend nets [get_full_name $net]
    }
  }
}
foreach name [lsort -unique $nets] {
  set net [eco_find_net $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} {
    continue
  }
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {![llength $loads] || $driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  lassign [eco_cell $slew_master "eco_slew_buffer_$slew_buffers"] buffer output
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr slew_buffers
}
global_connect
utl::info FLW 937 "ECO buffers $slew_buffers nets that still miss the slew limit beside their drivers."
set_max_transition 0.75 [current_design]

# Setup by cell sizes and pin swaps only, then hold. Routing every signal
# net again cost the worst path 0.57 ns after the repair had met setup with
# 0.038 ns to spare (top-eco-1), so the margin is ECO_SETUP_MARGIN.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.08 -verbose

# ----------------------------------------------------------------------------
# 3b. Diodes at the engine boundary
# ----------------------------------------------------------------------------

# The engine's abstract carries no antenna areas, so the top puts a diode
# beside each engine input and beside each gate that an engine output drives
# before its global routing (pre_global_route.tcl). Buffers that a later
# repair puts on an engine output's net are gates without one: the kit's
# antenna deck, with a driver that only a higher metal joins not counted,
# read cumulative ratios of 244 to 274 (limit 200) at three fanout buffers
# on hreq_row nets of top-patch-3, whose nets had no diode at all; 107
# gates there were on such nets. Each gate on a net with no diode, an engine
# input or a gate that an engine output drives, gets one beside it. (A
# diode within 10 um of each gate instead would have added 729, most of them
# beside gates whose net's diode the legalizer had moved a little away.)
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc eco_has_diode {net} {
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      return 1
    }
  }
  return 0
}
foreach engine [$block getInsts] {
  if {![[$engine getMaster] isBlock] || [string match RM_IHPSG13_* [[$engine getMaster] getName]]} {
    continue
  }
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set gates {}
    if {[$iterm isInputSignal]} {
      lappend gates $iterm
    } else {
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {$load ne $iterm && [$load isInputSignal] && [$master getType] eq "CORE"
            && [$master getName] ne "sg13g2_antennanp"} {
          lappend gates $load
        }
      }
    }
    if {[eco_has_diode $net]} {
      continue
    }
    foreach gate $gates {
      lassign [$gate getAvgXY] ok x y
      if {!$ok} {
        continue
      }
      set name "eco_diode_$diodes"
      for {set round 2} {[$block findInst $name] ne "NULL"} {incr round} {
        set name "eco_diode_${diodes}_r$round"
      }
      set diode [odb::dbInst_create $block $diode_master $name]
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
global_connect
utl::info FLW 989 "ECO adds $diodes antenna diodes at gates on the engine boundary that had none."

# ----------------------------------------------------------------------------
# 4. Legalization of the new and resized cells only
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[dict exists $placed $name] && [dict get $placed $name] eq "[[$inst getMaster] getName] $x $y"
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ECO_ROUTE = none: the repairs only, reported and not written (a trial)
if {$route eq "none"} {
  eco_report planned
  exit
}

# ----------------------------------------------------------------------------
# 5. Routing
# ----------------------------------------------------------------------------

set route_args [list -output_drc [file join $::env(REPORTS_DIR) 7_eco_drc.rpt] -verbose 1]
foreach {name flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
                     VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                     DISABLE_VIA_GEN -disable_via_gen REPAIR_PDN_VIA_LAYER -repair_pdn_vias
                     DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend route_args $flag $::env($name)
  }
}

set count 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  # A net of unchanged pins may still have lost its wires on the way (a
  # repeater put in and taken out again): it is routed again too
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]
      && [$net getWire] ne "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr count
}
utl::info FLW 940 "ECO reroutes $count nets."
if {$route ne "flow"} {
  global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) 7_eco_congestion.rpt]
}

# ECO_ROUTE = held: the touched nets alone are routed, with every other wire
# held where it is (eco_held_route.py and eco_held_merge.py, run after this
# session by flow-eco). Written here: the database without fillers and its
# DEF, the nets to route, and the constraints as the global routing
# stage's, for the flow's fill, report and GDS
if {$route eq "held"} {
  # Every signal net of two pins or more that has no wires now: the
  # touched nets, and those whose wires the incremental global route took
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend rerouted [$net getName]
    }
  }
  utl::info FLW 977 "ECO leaves [llength $rerouted] nets without wires to the held routing."
  orfs_write_db $results/7_eco_held.odb
  write_def $results/7_eco_held.def
  set file [open $results/7_eco_nets.txt w]
  puts $file [join $rerouted \n]
  close $file
  orfs_write_sdc $results/5_1_grt.sdc
  eco_sdc_without_net_loads $results/5_1_grt.sdc $results/5_1_grt.sdc
  exit
}

# ECO_ROUTE = flow: every signal wire goes, the global routes stay, and the
# result is written as the global routing stage's database, for the flow's
# own detailed routing stage. Detailed routing of the touched nets alone,
# among the wires that the router reads back, gave it over 500,000
# violations in its first pass (trials of this stage on top-route-5), as in
# run engine-eco-1.
if {$route eq "flow"} {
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
  utl::info FLW 939 "ECO leaves the wires of $count nets to the flow's detailed routing."
  # Global routing of every net as the flow's global routing stage does it
  # (GLOBAL_ROUTE_ARGS, and the layer adjustments set above)
  global_route -congestion_report_file [file join $::env(REPORTS_DIR) 7_eco_congestion.rpt] \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  orfs_write_db $results/5_1_grt.odb
  orfs_write_sdc $results/5_1_grt.sdc
  eco_sdc_without_net_loads $results/5_1_grt.sdc $results/5_1_grt.sdc
  exit
}

# The router misreads wires that it wrote itself with an explicit end
# extension (off-track pin access at SRAM, engine and port pins): it reports
# them as non-orthogonal (DRT-1010) and stops. 78 such nets of 5,027 were
# rejected in the first trial of this stage, a few dozen a time. Every net
# with such a point therefore loses its wires here and is routed again from
# its guide. Should the router still reject a net (DRT-1010, or DRT-1231 for
# a pin without an access point), that net loses its wires and the routing
# runs again, at most six times. The router's log of each attempt is
# 7_eco_route_N.log in the reports.
set decoder [odb::dbWireDecoder]
set extended 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  $decoder begin $wire
  while 1 {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_POINT_EXT} {
      odb::dbWire_destroy $wire
      incr extended
      break
    }
  }
}
utl::info FLW 942 "ECO routes $extended nets again whose wires have end extensions."

set tries 0
while 1 {
  set log [file join $::env(REPORTS_DIR) 7_eco_route_$tries.log]
  utl::redirectFileBegin $log
  set failed [catch {detailed_route {*}$route_args} message]
  utl::redirectFileEnd
  if {!$failed} {
    break
  }
  set file [open $log]
  set text [read $file]
  close $file
  set names {}
  foreach {line name} [regexp -all -inline -line {DRT-(?:1010|1231)\].*\mnet (\S+)} $text] {
    lappend names $name
  }
  set names [lsort -unique $names]
  incr tries
  if {$tries > 6 || ![llength $names]} {
    error "$message (router log $log)"
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::warn FLW 944 "ECO routes [llength $names] nets again that the router rejected: [lrange $names 0 9]"
}
utl::info FLW 941 "ECO routing ended after [expr {$tries + 1}] attempts (router log $log)."

# Antennas of the new wires
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

eco_extract 7_eco_after
eco_report after
orfs_write_db $results/6_1_fill.odb
orfs_write_sdc $results/6_1_fill.sdc
eco_sdc_without_net_loads $results/6_1_fill.sdc $results/6_1_fill.sdc
