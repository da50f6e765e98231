# ============================================================================
# post_cts.tcl : port budgets on the built tree, then timing repair
# ============================================================================

# The port delays count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(DCMP_TOP_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
