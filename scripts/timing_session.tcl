# ============================================================================
# timing_session.tcl : one level at the slow corner, func mode
# ============================================================================

# Sourced by the check scripts. SLOW_LIB_FILES, SDC_FILE, PLATFORM_DIR,
# TECH_LEF and RCX_RULES come from the level's ORFS environment, which is
# read from CHECK_ENVIRONMENT (the NUL-separated orfs.env) where it is given.

# Sign-off times the slow corner with the kit's nominal extraction rules and
# 12% more capacitance, so the reference parasitics here do the same.
set signoff_capacitance_scale 1.12

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

if {[info exists ::env(CHECK_ENVIRONMENT)] && $::env(CHECK_ENVIRONMENT) ne ""} {
  set handle [open $::env(CHECK_ENVIRONMENT) rb]
  foreach entry [split [read $handle] "\0"] {
    set split [string first = $entry]
    if {$split > 0 && [string range $entry 0 [expr {$split - 1}]] ni {SDC_MODE}} {
      set ::env([string range $entry 0 [expr {$split - 1}]]) [string range $entry [expr {$split + 1}] end]
    }
  }
  close $handle
}
foreach name {SLOW_LIB_FILES SDC_FILE PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set: give the level's orfs.env as CHECK_ENVIRONMENT"
  }
}

proc require_file {path what} {
  if {![file isfile $path]} {
    fail "$what $path is missing"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# tree: 1 once the clock tree is built, so that clocks are propagated and the
# port budgets count from the mean register clock arrival
proc read_level {odb tree} {
  require_file $odb "database"
  require_file $::env(SDC_FILE) "SDC"
  foreach lib $::env(SLOW_LIB_FILES) {
    require_file $lib "Liberty"
    read_liberty $lib
  }
  read_db $odb
  set ::clock_tree_built $tree
}

proc read_constraints {} {
  set ::env(SDC_MODE) func
  read_sdc $::env(SDC_FILE)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# ----------------------------------------------------------------------------
# Estimated parasitics
# ----------------------------------------------------------------------------

proc layer_rc_file {} {
  if {[info exists ::env(CHECK_LAYER_RC)] && $::env(CHECK_LAYER_RC) ne ""} {
    set path $::env(CHECK_LAYER_RC)
  } elseif {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    set path $::env(LAYER_PARASITICS_FILE)
  } else {
    set path $::env(PLATFORM_DIR)/setRC.tcl
  }
  require_file $path "layer RC file"
  return $path
}

proc estimate_placement {} {
  source [layer_rc_file]
  estimate_parasitics -placement
}

# Routes already held by the database (the flow's global route) serve as
# they are. Otherwise every signal wire is dropped in this session and the
# level is routed again with the flow's global-route settings.
proc estimate_global_routing {{fresh 0}} {
  source [layer_rc_file]
  if {$fresh || ![grt::have_routes]} {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      $net clearGuides
    }
    source $::env(FASTROUTE_TCL)
    # A level's own layer capacities, which its global-route hook sets
    # after FASTROUTE_TCL (the top's Metal2 0.65 and Metal4 and 5 0.15):
    # with the flat 0.3 alone, the routed top kept its overflow after 60
    # passes in this session's global route (run top-route-5's check)
    if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
      foreach entry $::env(GRT_LAYER_ADJUSTMENTS) {
        lassign [split $entry :] layer adjustment
        set_global_routing_layer_adjustment $layer $adjustment
      }
    }
    pin_access
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  }
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Sign-off parasitics
# ----------------------------------------------------------------------------

# Cut resistances as the technology LEF gives them. The database holds the
# platform's set_layer_rc values instead, which are a tenth of the LEF's.
proc set_cut_resistances {} {
  require_file $::env(TECH_LEF) "technology LEF"
  set handle [open $::env(TECH_LEF)]
  set lines [split [read $handle] "\n"]
  close $handle
  set tech  [ord::get_db_tech]
  set layer ""
  foreach line $lines {
    regsub {#.*$} $line {} line
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer eq ""} {
      continue
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set object [$tech findLayer $layer]
      if {$object ne "NULL"} {
        $object setResistance $ohms
        puts "timing_session: $layer $ohms ohm per cut"
      }
      set cut 0
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
}

proc extract_signoff_spef {path} {
  require_file $::env(RCX_RULES) "extraction rules"
  set_cut_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $path.raw
  if {![file isfile $path.raw]} {
    fail "extraction wrote no SPEF"
  }

  # Slow-corner capacitance, and the flat names' divider
  set scale $::signoff_capacitance_scale
  exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $path.raw > $path
  file delete $path.raw
  if {![catch {exec grep -m1 -E {^\*[0-9]+ \S*[^\\[:space:]]/} $path}]} {
    exec sed -i -e {0,/^\*DIVIDER \//s//*DIVIDER |/} $path
  }
}

# A driver that the SPEF leaves out would be timed with no wire at all
proc read_signoff_spef {path} {
  require_file $path "SPEF"
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $path] 1]
  read_spef $path
  sta::set_path_divider /
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> missing] ||
      ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    fail "no parasitic annotation report for $path"
  }
  # Drivers of no load (dummy clock loads) carry no wire
  set loaded {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$net eq "NULL"} {
      set net ""
    }
    if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1)} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    fail "$path leaves [llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
  }
  if {$missing + $partial > 0} {
    puts "timing_session: $missing drivers without parasitics, none of them loaded"
  }
}
