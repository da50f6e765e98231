# ============================================================================
# post_place.tcl : setup repair of the placed top, supply pins
# ============================================================================

# The flow's placement repairs slew, capacitance and fanout only, and leaves
# setup to the stage after the tree. The placed top then missed by 2.60 ns
# (top-route-5), on the dispatcher's byte count and the history banks'
# request registers, paths that sizing mends. Setup is repaired here with
# ideal clocks and placement parasitics, bounded as after the tree. A trial on
# top-route-5's placed database took 26 buffers out, resized 103 cells and
# added 9, and read -0.06 ns after legalization. The repair after the tree
# still runs, with propagated clocks.
#
# The repair runs without its buffering move, as after the tree. The move
# strung size-1 rebuffer cells along the worst paths, which the tree stage
# takes out again, and from top-route-15's resized placement the repair
# ended at -0.553 ns (TNS -10.1 ns) with it and -0.481 ns (TNS -2.6 ns)
# without it. Long wires are buffered by the flow's repair_design before.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_iterations 1000 -sequence "unbuffer,sizeup,swap,clone,split" -verbose
detailed_placement
utl::info FLW 980 "Placement violations after the setup repair: [check_placement -verbose]."
estimate_parasitics -placement

# Port, repair and scan buffers are created after the power grid, so their
# supply pins are joined by the grid's global connection rules here.
global_connect
