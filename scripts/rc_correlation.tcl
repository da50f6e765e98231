# ============================================================================
# rc_correlation.tcl : worst paths, extracted against estimated parasitics
# ============================================================================

# CHECK_ODB names the routed database, CHECK_OUT the output folder and
# CHECK_PATHS the number of paths. CHECK_SPEF may name the sign-off
# parasitics; without it the database is extracted here. CHECK_LAYER_RC may
# name a layer RC file in place of the platform's. With CHECK_FIT set, the
# routed DEF and the estimated length of every net are written for the fit.
source [file join [file dirname [info script]] timing_session.tcl]

set out   $::env(CHECK_OUT)
set limit [expr {[info exists ::env(CHECK_PATHS)] ? $::env(CHECK_PATHS) : 2000}]
file mkdir $out
read_level $::env(CHECK_ODB) 1

# The path end's start and end pins, their arrivals and the slack. Nothing
# else may be timed before every path end of one search has been read, since
# a timing query frees them.
proc path_summary {path_end} {
  set points [get_property $path_end points]
  set first  [lindex $points 0]
  set last   [lindex $points end]
  return [list [get_full_name [get_property $first pin]] [get_full_name [get_property $last pin]] \
    [get_property $first arrival] [get_property $last arrival] [get_property $path_end slack]]
}

# Data path delay: from the launching clock edge at a register or macro clock
# pin, so that clock-to-output counts, or from the arrival at an input port,
# so that the outside delay does not
proc path_delay {summary} {
  lassign $summary start end origin arrival
  set launch ""
  if {[get_ports -quiet $start] eq ""} {
    foreach pin [get_pins -of_objects [get_cells -of_objects [find_pin $start]]] {
      if {![get_property $pin is_register_clock]} {
        continue
      }
      foreach property {arrival_max_rise arrival_max_fall} {
        set clock [get_property $pin $property]
        if {[string is double -strict $clock] && $clock <= $origin + 1e-6 &&
            ($launch eq "" || $clock > $launch)} {
          set launch $clock
        }
      }
    }
  }
  if {$launch eq ""} {
    set launch $origin
  }
  return [expr {$arrival - $launch}]
}

proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "pin $name is not in the design"
  }
  return $pin
}

# Times every reference pair with the parasitics now loaded
proc time_pairs {pairs} {
  set timed {}
  foreach pair $pairs {
    lassign $pair start end
    set path_end [lindex [find_timing_paths -path_delay max -from [find_pin $start] -to [find_pin $end]] 0]
    if {$path_end eq ""} {
      lappend timed [list NA NA]
    } else {
      set summary [path_summary $path_end]
      lappend timed [list [path_delay $summary] [lindex $summary 4]]
    }
  }
  return $timed
}

# ----------------------------------------------------------------------------
# Reference: sign-off parasitics
# ----------------------------------------------------------------------------

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef $::env(CHECK_SPEF)
} else {
  set spef $out/signoff.spef
  extract_signoff_spef $spef
}
read_signoff_spef $spef
read_constraints
read_signoff_spef $spef

if {[info exists ::env(CHECK_FIT)] && $::env(CHECK_FIT) ne ""} {
  write_def $out/routed.def
}

# Worst paths, one per endpoint, over every path group
set summaries {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -sort_by_slack] {
  lappend summaries [path_summary $path_end]
}
set pairs {}
foreach summary [lrange [lsort -real -index 4 $summaries] 0 [expr {$limit - 1}]] {
  lassign $summary start end
  lappend pairs [list $start $end [path_delay $summary] [lindex $summary 4]]
}
if {[llength $pairs] < $limit} {
  puts "rc_correlation: only [llength $pairs] constrained paths"
}

# ----------------------------------------------------------------------------
# Estimates of the flow
# ----------------------------------------------------------------------------

estimate_placement
set placement [time_pairs $pairs]

estimate_global_routing 1
set routing [time_pairs $pairs]

# ----------------------------------------------------------------------------
# Estimated lengths for the layer fit
# ----------------------------------------------------------------------------

# With 1 fF/um on one layer and nothing elsewhere, the wire capacitance that
# an estimate gives a net is its length on that layer as the estimate sees it
proc wire_lengths {} {
  set lengths {}
  foreach net [get_nets *] {
    dict set lengths [get_full_name $net] [expr {1e15 * [$net wire_capacitance [sta::cmd_scene] max]}]
  }
  return $lengths
}

if {[info exists ::env(CHECK_FIT)] && $::env(CHECK_FIT) ne ""} {
  set layers $::env(SIGNAL_LAYERS)
  set columns {}
  foreach layer $layers {
    foreach other $layers {
      set_layer_rc -layer $other -resistance 1e-9 -capacitance [expr {$other eq $layer ? 1e-3 : 0.0}]
    }
    estimate_parasitics -global_routing
    lappend columns [wire_lengths]
  }
  set_wire_rc -signal -resistance 1e-9 -capacitance 1e-3
  set_wire_rc -clock  -resistance 1e-9 -capacitance 1e-3
  estimate_parasitics -placement
  set placed [wire_lengths]

  set handle [open $out/estimated_lengths.tsv w]
  puts $handle "# net\tplacement\t[join $layers \t]"
  dict for {net length} $placed {
    set row [list $net $length]
    foreach column $columns {
      lappend row [dict get $column $net]
    }
    puts $handle [join $row "\t"]
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set handle [open $out/paths.tsv w]
puts $handle "# start\tend\tsignoff_delay\tsignoff_slack\tplacement_delay\tplacement_slack\tglobal_routing_delay\tglobal_routing_slack"
foreach pair $pairs place $placement route $routing {
  puts $handle [join [concat $pair $place $route] "\t"]
}
close $handle
puts "rc_correlation: [llength $pairs] paths, $out/paths.tsv"
