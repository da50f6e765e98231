# ============================================================================
# post_cts.tcl : early SRAM clocks, port budgets, timing repair
# ============================================================================

source $::env(SRAM_CLOCK_TCL)

# Port delays count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(DCMP_TOP_SDC)
set_propagated_clock [all_clocks]

# Every channel's registers, each engine's through its view and each SRAM's
# lead, to the latest group's mean arrival
clock_trunk_balance
detailed_placement
global_connect
sram_clock_report
source $::env(SRAM_OUTPUTS_TCL)

# Setup repair is bounded to 300 iterations. On the first trees it stalled
# between -6.6 and -7.2 ns on the flow table's commit update
# (u_dispatch.flow_length), which needs a pipeline stage, not repair (run
# top-route-1). Hold is repaired in full.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 20 -max_iterations 300 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -verbose
detailed_placement
global_connect
check_placement -verbose

sram_clock_report
report_clock_skew
