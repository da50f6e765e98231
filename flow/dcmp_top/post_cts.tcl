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

# Setup repair is bounded to 1,000 iterations. On the first trees it stalled
# between -6.6 and -7.2 ns on the flow table's commit update, which took a
# pipeline stage instead (runs top-route-1 and top-place-7); bounded to 300
# iterations and 20% of the endpoints, it left 36 endpoints at up to -0.39 ns
# (run top-cts-b's last trial). Hold is repaired in full.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_iterations 1000 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -verbose
detailed_placement
global_connect
check_placement -verbose

sram_clock_report
report_clock_skew
