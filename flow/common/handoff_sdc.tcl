# ============================================================================
# handoff_sdc.tcl : one mode and corner's constraints, written flat
# ============================================================================

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set spef   $::env(HANDOFF_SPEF)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# The port budgets count from this corner's mean clock arrival, so the tree
# is timed on sign-off's extraction of the same corner
if {![file isfile $spef]} {
  error "handoff_sdc.tcl: no sign-off parasitics $spef"
}
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(HANDOFF_OUT)
if {![file isfile $::env(HANDOFF_OUT)]} {
  error "handoff_sdc.tcl: $::env(HANDOFF_OUT) was not written"
}
