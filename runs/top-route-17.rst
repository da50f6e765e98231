==============
top-route-17
==============

1. Run
======

The top of the present RTL with engine-route-9 inside, on a die 151.2 um
taller: the north and south channels are 404.46 um and 394.56 um high,
against 328.86 um and 318.96 um in top-route-16, and the die is
4,436.64 x 2,861.46 um (1.55:1) with a fuse keep-out of 572.64 um. The
channels were raised because global routing of top-route-16 sent a few
hundred long failing nets round the congested middles of the channels
(top-route-16, section 6), and about 1,170 nets cross the south channel's
middle where the architecture planned about 760 for 320 um. At the rule
of 65% use of the horizontal tracks the south channel needs about 410 um.
The outline was kept at about 1.6:1, so the channels were not raised
further.

Both levels were built from an empty build folder with ``make
abstract-dcmp_engine`` (33 minutes on 6 threads) and ``make
eco-dcmp_top`` (top on 8 threads, routing on 14). The engine's sign-off,
``signoff run signoff/dcmp_engine.toml -j 4``, gave the same figures as
engine-route-9 (SIGNOFF PASS, 29 checks, setup +0.528 ns, hold +0.040 ns,
record check passed), so the engine build repeats exactly.

2. First placement: the dispatcher split
========================================

The first attempt kept the rest of top-route-16's flow. Global routing
ended with no overflow in 138 s, with 42% of Metal3 and 25% of Metal5 in
use. The setup repair at each stage read worse than in top-route-16:

======================================  ============  ==============
Figure                                  top-route-16  first attempt
======================================  ============  ==============
placement's setup repair, end           -0.568 ns     -1.090 ns
tree's repair, end                      -0.244 ns     -1.304 ns
global routing overflow                 0 (373 s)     0 (138 s)
global route's setup repair, start      -2.559 ns     -2.88 ns
======================================  ============  ==============

Every one of these ends on u_dispatch.update_length[1]. Global placement
put the dispatcher's commit registers (pending_*, taken_*, read_bytes and
parts of read_length and update_length, about 150 registers) at x = 2,000
to 3,500 um, in the channels and east of the engine cluster, and its flow
table in the west column. The path from
read_bytes to update_length adds the table's length to the commit's bytes
and crossed the die four times (x = 3,173, 398, 140, 3,164, 4,373 and
101 um), with two nets of 0.7 and 1.06 pF. The global route's repair
held at -2.88 ns for 180 iterations, and the run was stopped in it.

The flow's move of the commit registers and their fan-in gates into the
west column beside the flow table (DISPATCH_TO_COLUMN, far_registers.tcl)
had been off since top-route-8, where its cells crowded the west column
with 320 um channels. It is now on, and the run went on from placement.

3. Second placement: the west column
====================================

With the move on, 155 registers and 300 gates joined the flow table at
(315.8, 1,174.1) um. The placement's repair ended at -0.374 ns (15
endpoints), within the -0.43 ns of the specification, and the tree's
repair at -0.519 ns, still on u_dispatch.update_length. Global routing
did not clear its overflow in 30 extra iterations, took the non-default
rule off some clock nets and began another 30. Its congestion report at
the 20th iteration read 5,280 overflow, 5,025 of it vertical, across the
whole width of the west column at y = 1,050 to 1,200 um, which is the
moved cells' height: 20 to 23 vertical wires in gcells of 18. The
column's middle carries the far-strip wires of u_engine0 and u_engine2,
about 570 nets led round the cluster and the commit path's inputs from
both channels, as in top-route-8.

The run was stopped in global routing. The west column was widened by
149.76 um to 559.68 um, which gives it about 37% more vertical tracks and
makes the die 4,586.40 x 2,861.46 um (1.60:1), the outline of the
requirements. The run went on from the floorplan.

4. Third placement: west column of 559.68 um
============================================

On the wider column the dispatcher's move took 117 registers and 187
gates to (441.0, 1,285.9) um, and 1,171 nets were led round the cluster.
The table compares the stages with top-route-16.

======================================  ============  ==============
Figure                                  top-route-16  third placement
======================================  ============  ==============
placement's setup repair, end           -0.568 ns     -0.368 ns
endpoints over zero at that end         24            21
tree's repair, end                      -0.244 ns     -0.171 ns
hold buffers after the tree             340           287
global routing overflow                 0 (373 s)     10 (543 s)
global route's repair_design            975 buffers   1,199 buffers, 866 nets, 1,877 s
======================================  ============  ==============

The floorplan rules pass on the placed top (``make
check-floorplan-dcmp_top``): starting utilization 53.4% (at most 75%),
placed 58.8%, every port on its edge, the keep-out empty, three scan
chains of 5,518, 5,518 and 104.

Global routing used 42.7% of Metal3 and 27.2% of Metal5 and left 10
overflow after 30 extra iterations (3 on Metal2, 7 on Metal4, all
vertical). Every one lies among the dispatcher's flow table and commit
cells in the west column, at x = 30 to 410 um and y = 1,230 to 1,260 um.
The flow's global routing allows that overflow, but its incremental
global routing after the repair does not, and it stopped the stage with
GRT-0232 (routing congestion too high) after about 50 minutes. No
database of the routing stage was written.

5. Metal2 derating
==================

The overflow of section 4 is vertical demand among dense logic, so the
Metal2 derating, which had kept 65% of its tracks for pin access, was
tried lower. Global routing alone was run twice on the third placement's
tree (scratch sessions, one thread, the flow's other layer adjustments
and 30 extra iterations, no repair, slack from global-route parasitics
at the slow corner). For the nets on failing paths whose pins lie over
200 um apart, the sum of their guide lengths was set against their pins'
half perimeter.

=========================================  ==============  ==============
Figure                                     Metal2 at 0.65  Metal2 at 0.5
=========================================  ==============  ==============
overflow                                   left            0 (2 min 49 s)
setup WNS, slow corner                     -1.57 ns        -1.07 ns
setup TNS                                  -188.85 ns      -59.17 ns
nets on failing paths                      3,333           1,928
of them over 200 um                        738             446
guide / half perimeter                     1.44            1.32
over 1.5 times                             261             122
over 2 times                               62              25
=========================================  ==============  ==============

Metal2 at 0.5 was taken (GRT_LAYER_ADJUSTMENTS), and the routing stage
was started again from the tree. Its global routing ended with no
overflow in 167 s, with 31.8% of all tracks in use.

6. Global routing stage
=======================

The routing stage's global routing, on the third placement's tree with
Metal2 at 0.5, is compared below with top-route-16's.

=======================================  ============  ============
Figure                                   top-route-16  top-route-17
=======================================  ============  ============
global routing overflow                  0 (373 s)     0 (167 s)
global route's repair_design             975 buffers   835 buffers, 560 nets
global route's setup repair, start       -2.559 ns     -1.215 ns, 333 endpoints
global route's setup repair, end         -0.511 ns     -0.322 ns, 14 endpoints
global route's hold, end                 -0.064 ns     met with its 0.05 ns margin
=======================================  ============  ============

The setup repair now ends on a reset recovery path of the dispatcher's
moved commit registers (u_dispatch.read_error[0], RESET_B); the path
itself was not read. On the stage's database, with the same measure as
section 5, 391 nets lie on failing paths (WNS -0.39 ns by that session's
count); 102 of them are over 200 um, with guides 1.42 times their pins'
half perimeter, 33 over 1.5 times and 15 over 2 times. top-route-16's
figure of 340 nets over 1.5 times was measured on its routed netlist
after a global routing of its own, so the two are not measured alike.
Detailed routing started next on 14 threads and was stopped after 35
minutes, in its seventh pass, so the stage wrote no routed database. Its
violation count fell as follows (top-route-16 had 61,135 after the first
pass and reached 0 after the 35th).

======  ==========
Pass    Violations
======  ==========
1       55,906
2       16,242
3       15,514
4       1,651
5       860
6       505
======  ==========

7. Not run
==========

Detailed routing to its end, the finish stage, the ECO rounds, the
patch, the top's sign-off and the project's own checks of a routed top.
