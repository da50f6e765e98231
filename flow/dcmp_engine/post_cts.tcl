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

# The four input FIFO outputs drove up to 84.6 fF of routed wire against
# 64 fF (run engine-route-1): distant capture flops get a buffer at the pin
source $::env(SRAM_OUTPUTS_TCL)

# Slew and capacitance repair with a margin: the estimates before routing
# run short, and one FIFO address pin read 0.600 ns against its 0.5952 ns
# limit once extracted (run engine-route-2)
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
source $::env(SRAM_INPUTS_TCL)
detailed_placement
global_connect

estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose

sram_clock_report
report_clock_skew
