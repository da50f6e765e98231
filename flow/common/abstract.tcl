# ============================================================================
# abstract.tcl : block LEF and one-corner Liberty view
# ============================================================================

# One session per corner: with several corners loaded, write_timing_model
# gives every view the slow corner's clock-to-output and hides hold at the top.
set corner $::env(ABSTRACT_CORNER)
set name   $::env(DESIGN_NAME)
set out    $::env(ABSTRACT_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# The flow's constraints, with the scan controls free so that the view keeps
# the scan arcs, and without a driver on the clock port
set ::env(ABSTRACT_VIEW) 1
set routed [expr {[string match 6_* $::env(ABSTRACT_SOURCE)] || $::env(ABSTRACT_SOURCE) eq "eco"}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed views carry the tree and extracted wires, earlier ones estimates
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
write_abstract_lef -bloat_occupied_layers $out/$name.lef
