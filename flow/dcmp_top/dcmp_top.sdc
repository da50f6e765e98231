# ============================================================================
# dcmp_top.sdc : dcmp_top constraints, func and shift modes
# ============================================================================

# Sign-off reads this file once per mode (func, shift) with SDC_MODE set. The
# flow leaves it unset, so scan_en and scan_mode stay free and shift paths get
# hold repair alongside the functional ones.
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} elseif {[info exists ::SDC_MODE]} {
  set mode $::SDC_MODE
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "dcmp_top.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Setup uncertainty is 3% of the period, rounded up to the picosecond
if {$mode ne "shift"} {
  set core_period   8.51
  set egress_period 8.00
  set core_setup    0.256
  set egress_setup  0.240
} else {
  set core_period   40.0
  set egress_period 40.0
  set core_setup    1.200
  set egress_setup  1.200
}

create_clock -name clk_core   -period $core_period   [get_ports clk_core]
create_clock -name clk_egress -period $egress_period [get_ports clk_egress]

set_clock_uncertainty -setup $core_setup   [get_clocks clk_core]
set_clock_uncertainty -setup $egress_setup [get_clocks clk_egress]
set_clock_uncertainty -hold  0.050         [get_clocks {clk_core clk_egress}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Slew limit well under the Liberty default of 2.5 ns. The top's nets run for
# millimetres, and only a slew limit makes the repair buffer them often enough.
set_max_transition 0.75 [current_design]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable and test mode are constant in each sign-off mode
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# A timing view would count a clock port's driver into every arc, so the
# view's session leaves the clocks undriven
set driven_inputs [all_inputs]
if {[info exists ::env(ABSTRACT_VIEW)]} {
  set driven_inputs [all_inputs -no_clocks]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $driven_inputs
set_load         0.010                         [all_outputs]
set_load         0.020                         [get_ports egress_*]
set_max_fanout   8                             [current_design]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Ingress (clk_core)
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival clk_core]
set ingress_inputs  [get_ports {ingress_tdata* ingress_tkeep* ingress_tlast ingress_tuser* ingress_tvalid}]
set ingress_outputs [get_ports ingress_tready]

set_input_delay  {*}$core_outside -max 3.4 $ingress_inputs
set_input_delay  {*}$core_outside -min 0.0 $ingress_inputs
set_output_delay {*}$core_outside -max 3.4 $ingress_outputs
set_output_delay {*}$core_outside -min 0.0 $ingress_outputs

# ----------------------------------------------------------------------------
# Egress (clk_egress)
# ----------------------------------------------------------------------------

set egress_outside [at_mean_arrival clk_egress]
set egress_inputs  [get_ports egress_tready]
set egress_outputs [get_ports {egress_tdata* egress_tkeep* egress_tlast egress_tuser* egress_tvalid}]

set_input_delay  {*}$egress_outside -max 4.0 $egress_inputs
set_input_delay  {*}$egress_outside -min 0.0 $egress_inputs
set_output_delay {*}$egress_outside -max 4.0 $egress_outputs
set_output_delay {*}$egress_outside -min 0.0 $egress_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 9 shift on clk_core and chain 10 on clk_egress
set core_scan_in    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set egress_scan_in  [get_ports {scan_in[10]}]
set egress_scan_out [get_ports {scan_out[10]}]

set_input_delay  {*}$core_outside   -max [expr {0.25 * $core_period}]   $core_scan_in
set_input_delay  {*}$core_outside   -min 0.0                            $core_scan_in
set_output_delay {*}$core_outside   -max [expr {0.25 * $core_period}]   $core_scan_out
set_output_delay {*}$core_outside   -min 0.0                            $core_scan_out
set_input_delay  {*}$egress_outside -max [expr {0.25 * $egress_period}] $egress_scan_in
set_input_delay  {*}$egress_outside -min 0.0                            $egress_scan_in
set_output_delay {*}$egress_outside -max [expr {0.25 * $egress_period}] $egress_scan_out
set_output_delay {*}$egress_outside -min 0.0                            $egress_scan_out

# In the flow both controls switch like data, so that their nets are buffered
# and the shift paths get hold repair
if {$mode eq "flow"} {
  set scan_controls [get_ports {scan_en scan_mode}]
  set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] $scan_controls
  set_input_delay {*}$core_outside -min 0.0                          $scan_controls
  # Both controls change only between test phases, with the clocks stopped, so
  # their clk_egress loads have no timing relation to clk_core in the flow.
  set_false_path -from $scan_controls -to [get_clocks clk_egress]
  # Both sign-off modes hold the controls constant by case analysis, so no
  # setup path starts at them there. Timed for setup in the flow, they steered
  # the repair after global routing toward paths that sign-off does not have
  # (-0.97 ns from scan_mode, run top-route-3). Hold stays timed, for the
  # shift paths' repair.
  set_false_path -setup -from $scan_controls
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_core_n and rst_egress_n are asserted asynchronously and released through
# two-stage synchronizers (and straight to the flip-flops in the shift mode).
# Their input delay of zero only gives check_setup a reference. Bound the wire
# from the port to one period of the own clock so that a release reaches every
# first stage in the same cycle, and drop hold, which has no meaning for an
# asynchronous input.
set_input_delay 0.0 {*}$core_outside   [get_ports rst_core_n]
set_input_delay 0.0 {*}$egress_outside [get_ports rst_egress_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $egress_period -ignore_clock_latency -from [get_ports rst_egress_n]
set_false_path -hold -from [get_ports rst_egress_n]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_egress
# ----------------------------------------------------------------------------

# The clocks are asynchronous, and every crossing ends in a two-stage
# synchronizer or is qualified by one. Each bound keeps the skew between
# bits of a Gray pointer under one period of the faster clock.
set crossing_bound [expr {min($core_period, $egress_period)}]

# Write pointer (Gray, clk_core) into its clk_egress synchronizer
set write_pointer_sync [get_pins {u_egress_fifo.g_pointer_sync[*].u_write_pointer.stage[0]*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $write_pointer_sync
set_false_path -hold -to $write_pointer_sync

# Read pointer (Gray, clk_egress) into its clk_core synchronizer
set read_pointer_sync [get_pins {u_egress_fifo.g_pointer_sync[*].u_read_pointer.stage[0]*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $read_pointer_sync
set_false_path -hold -to $read_pointer_sync

# Synchronized copies of each domain's reset into the other domain
set reset_copy_sync [get_pins {u_egress_fifo.u_core_reset_copy.stage[0]*/D u_egress_fifo.u_egress_reset_copy.stage[0]*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $reset_copy_sync
set_false_path -hold -to $reset_copy_sync

# FIFO storage (clk_core) through the read multiplexer into the egress
# register slice. An entry is read only after the synchronized write pointer
# shows it, four clk_egress cycles after the write, so one clk_egress period
# bounds the data path with margin. The storage outputs are named by net,
# because the scan swap replaces the flip-flops after this file is read.
set fifo_storage [get_nets {u_egress_fifo.g_entry[*].value[*]}]
set_max_delay $egress_period -ignore_clock_latency -through $fifo_storage -to [get_clocks clk_egress]
set_false_path -hold -through $fifo_storage -to [get_clocks clk_egress]
