==============
top-route-15
==============

1. Run
======

The top of the repaired RTL with engine-route-8 (commit daa3c72) inside,
at commit dcb3266: the gates that drive only an engine's far-strip cells
move with them, and the repair after the tree runs without its buffering
move. ``make eco-dcmp_top`` in the clone of top-route-13 and 14, whose
synthesis and floorplan it kept, top on 8 threads. The run was stopped
in global routing at its 23rd extra iteration, once the report of the
20th showed that the overflow was not coming down (section 3).

2. Placement and tree
=====================

===================================  ============  ============  ============
Figure                               top-route-13  top-route-14  top-route-15
===================================  ============  ============  ============
gates moved with the far cells       .             .             415 to 417
placement's setup repair, start      -2.826 ns     same          -4.025 ns
placement's setup repair, end        -0.711 ns     same          -0.478 ns
endpoints over zero at that end      136           same          83
tree's repair, end (its own count)   -0.594 ns     -0.144 ns     -0.138 ns
read in a session of its own         -1.306 ns     -0.21 ns      -0.23 ns
hold buffers                         303           303           273
===================================  ============  ============  ============

The clock balance took 335 pad buffers to a target of 3.804 ns, and the
SRAM clocks lead their registers by 0.823 to 0.947 ns in the flow's
estimate. The worst endpoints after the tree, in the session of its own
(slow corner, propagated clocks, placement parasitics), are bits of
engine 1's and 3's far write head registers (-0.23 ns), a fetch head bit
and u_dispatch.taken_bytes (-0.13 ns); clk_egress meets by 0.12 ns.

3. Global routing
=================

The 10th extra iteration's congestion report lists 6,859 overflow (top-
route-14: at least 24,544). The west column is clear. What is left lies
in the south channel between x = 1,000 and 2,500 um (1,282 in the
500 by 300 um square at x = 1,500, y = 300 um) and in the north channel.
The nets there are the split engine buses of the south row, the west
detours, the history responses (hrsp_data), the reorder data (rob_data),
engine 2's write queue entries and the south arbiters' request data.

The 20th extra iteration's report lists 6,637 overflow (5,208 horizontal,
1,429 vertical), against 6,859 at the 10th: global routing was not
converging, and the run was stopped. The largest share had moved to the
north strip between x = 1,000 and 1,500 um, y over 2,400 um (1,673),
among the history banks, on bank arbiter request and read data and their
data and read clocks; the south channel near x = 1,500 um still held
1,591.

Not traced: why the channels and strips of the present RTL hold this
demand where top-route-11 (the RTL before the repairs, 40,109 synthesized
cells against 41,794) routed with no overflow in 33 minutes. The 20th
iteration's congestion report is kept outside the repository with the
run's build.

4. Not run
==========

Detailed routing, the ECO rounds, the patch, the top's sign-off and every
project check of the routed top.
