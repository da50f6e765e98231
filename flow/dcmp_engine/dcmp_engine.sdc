# ============================================================================
# dcmp_engine.sdc : engine constraints by mode
# ============================================================================

# Sign-off reads this file once per mode (func, shift) with SDC_MODE set.
# The flow leaves SDC_MODE unset, so scan_en and scan_mode stay free and shift
# paths get hold repair alongside the functional ones.
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} elseif {[info exists ::SDC_MODE]} {
  set mode $::SDC_MODE
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "dcmp_engine.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------

set period [expr {$mode eq "shift" ? 40.0 : 8.51}]
create_clock -name clk_core -period $period [get_ports clk_core]

# Setup uncertainty is 3% of the period, rounded up to the picosecond
set_clock_uncertainty -setup [expr {ceil(30.0 * $period) / 1000.0}] [get_clocks clk_core]
set_clock_uncertainty -hold  0.050                                  [get_clocks clk_core]

# Scan controls per mode
if {$mode eq "func"} {
  # Functional mode: no shift
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: reset synchronizer in use
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  # Shift mode: every scan flip-flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: reset port bypasses the synchronizer
  set_case_analysis 1 [get_ports scan_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

# Abstract views are written without a driver on the clock port, because
# write_timing_model would add that driver's delay into every arc.
proc ports_except {ports names} {
  set kept {}
  foreach port $ports {
    if {[get_full_name $port] ni $names} {
      lappend kept $port
    }
  }
  return $kept
}

set driven_inputs [all_inputs]
if {[info exists ::env(ABSTRACT_VIEW)]} {
  set driven_inputs [ports_except [all_inputs] {clk_core}]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $driven_inputs
set_load         0.020                         [all_outputs]
set_max_fanout   8                             [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every engine port is registered inside the engine, so the channel outside
# takes 55% of the period and the engine keeps 45% (3.83 ns in func) for its
# port buffer and the wire to its port register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set channel_share 0.55
set unclocked {clk_core rst_core_n}
if {$mode ne "flow"} {
  lappend unclocked scan_en scan_mode
}
set clocked_inputs [ports_except [all_inputs] $unclocked]
set_input_delay  {*}$outside -max [expr {$channel_share * $period}] $clocked_inputs
set_input_delay  {*}$outside -min 0.0                               $clocked_inputs
set_output_delay {*}$outside -max [expr {$channel_share * $period}] [all_outputs]
set_output_delay {*}$outside -min 0.0                               [all_outputs]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_core_n is asserted asynchronously and released through the engine's own
# two-stage synchronizer, so it has no clock relation at the port. Its wire to
# the synchronizer and the scan-mode bypass is bounded to one period instead,
# and hold does not apply to an asynchronous assertion.
set_input_delay {*}$outside 0.0 [get_ports rst_core_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_core_n]
# Hold is cut for the same asynchronous reset port as the bound above.
set_false_path -hold -from [get_ports rst_core_n]
