# ============================================================================
# post_cts.tcl : early SRAM clocks, port budgets, timing repair
# ============================================================================

source $::env(SRAM_CLOCK_TCL)

# Port delays count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(DCMP_TOP_SDC)
set_propagated_clock [all_clocks]

# Clock buffers over the fanout limit
# The tree builder drove 16 leaf buffers from the root buffer of some gated
# branches (12 roots in top-route-4), over the Liberty limit of 8. Each such
# root's loads are split by x into groups of at most 8, each behind a buffer
# of the root's own size, ahead of the balancing below.
set block [ord::get_db_block]
set split_roots 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {$driver eq "" || [llength $loads] <= 8 || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set master [[$driver getInst] getMaster]
  set loads  [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size   [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name "clock_split_${split_roots}_$group"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  incr split_roots
}
global_connect
utl::info FLW 952 "Split the loads of $split_roots clock buffers over a fanout of 8."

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
