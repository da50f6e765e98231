==============
top-route-14
==============

1. Run
======

top-route-13's placement (commit 65f3e8f, engine-route-8 inside), with the
tree's stage run again at commit a1b1d36: the setup repair after the tree
without its buffering move. ``make eco-dcmp_top`` in the same clone, top on
8 threads. The run was stopped in global routing at its 20th extra
iteration for overflow.

2. The tree
===========

===================================  ====================  ====================
Figure                               top-route-13          top-route-14
===================================  ====================  ====================
tree's repair, end (its own count)   -0.594 ns, 203        -0.144 ns, 6
read in a session of its own         -1.306 ns             -0.21 ns
rebuffer cells in series after it    23                    0
hold buffers                         303                   303
===================================  ====================  ====================

The session of its own reads the tree's database at the slow corner with
propagated clocks and placement parasitics. Its worst endpoints are the
far write heads' second registers (g_far.next_register) and the clock
gate of engine 2's, from the engines' write queues, and one
u_dispatch.taken_bytes bit.

3. Global routing
=================

Global routing did not clear its overflow. The congestion reports of the
10th and 20th extra iterations list at least 24,544 and 25,849 overflow
(each report lists at most 10,000 cells of each direction, and the 20th
is full in both). It lies in the west column, over the west edge of
engines 0 and 2 where the column runs out (gcells of capacity 0 inside
the engines), in the south channel near x = 1,500 um and in the east
channel. The nets over engine 2's edge are vertical nets of the column,
for example from repair buffers near y = 960 um to the detour buffers at
the column's north end.

The cause found: the far write head's load select (next register or
queue head, 85 bits) drives the head register alone, but it stays where
global placement put it, before far_registers.tcl moves the head's
registers to the channel end. On this run's tree database engine 0's far
head registers stand in the south-west corner (write_register[40] at
175, 367 um) and their select cells in the north channel (the mux2_2
driving that bit at 2,503, 2,313 um; bits 3 and 70 the same way). Each
bit then crossed from the queue to the next register, from there to the
select and from the select to the head. From commit dcb3266 the gates that
drive only the moved cells move with them, 415 to 417 per engine on this
run's global placement.

4. Not run
==========

Detailed routing, the ECO rounds, the patch, the top's sign-off and every
project check of the routed top.
