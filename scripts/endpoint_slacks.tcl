# ============================================================================
# endpoint_slacks.tcl : setup slack of every endpoint at one stage
# ============================================================================

# CHECK_ODB names the database, CHECK_STAGE the stage (place, cts, grt or
# signoff) and CHECK_OUT the slack file. At sign-off CHECK_SPEF may name the
# parasitics; without it the routed database is extracted here.
source [file join [file dirname [info script]] timing_session.tcl]

set stage $::env(CHECK_STAGE)
set out   $::env(CHECK_OUT)
if {$stage ni {place cts grt signoff}} {
  fail "unknown stage $stage"
}
read_level $::env(CHECK_ODB) [expr {$stage ne "place"}]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The SDC's port budgets measure clock arrivals, so the parasitics are set
# before it is read and once more after, as sign-off does
if {$stage eq "signoff"} {
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    set spef $::env(CHECK_SPEF)
  } else {
    set spef [file rootname $out].spef
    extract_signoff_spef $spef
  }
  read_signoff_spef $spef
  read_constraints
  read_signoff_spef $spef
} elseif {$stage eq "grt"} {
  estimate_global_routing
  read_constraints
  estimate_parasitics -global_routing
} else {
  estimate_placement
  read_constraints
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Slack per endpoint
# ----------------------------------------------------------------------------

set handle [open $out.new w]
set count 0
set worst 1e30
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    continue
  }
  puts $handle "[get_full_name $pin]\t$slack"
  set worst [expr {min($worst, $slack)}]
  incr count
}
close $handle
if {$count == 0} {
  fail "$stage: no constrained endpoint"
}
file rename -force $out.new $out
puts "endpoint_slacks: $stage $count endpoints, worst [format %.3f $worst] ns, $out"
