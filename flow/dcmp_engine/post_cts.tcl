# ============================================================================
# post_cts.tcl : early SRAM clocks, port budgets, timing repair
# ============================================================================

source $::env(SRAM_CLOCK_TCL)

# Port delays count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(DCMP_ENGINE_SDC)
set_propagated_clock [all_clocks]

sram_clock_attach
sram_clock_trim
detailed_placement
global_connect
sram_clock_report

estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose

sram_clock_report
report_clock_skew
