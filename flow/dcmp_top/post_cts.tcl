# ============================================================================
# post_cts.tcl : early SRAM clocks, port budgets, timing repair
# ============================================================================

source $::env(SRAM_CLOCK_TCL)

# Across the top a branch from a distant tree net would be slow and ragged,
# so only tree nets driven within 400 um of the macro are taken
set ::sram_clock_radius 400

# Port delays count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(DCMP_TOP_SDC)
set_propagated_clock [all_clocks]

sram_clock_attach
sram_clock_trim
detailed_placement
global_connect
sram_clock_report
source $::env(PROJECT_ROOT)/flow/common/sram_outputs.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose

sram_clock_report
report_clock_skew
