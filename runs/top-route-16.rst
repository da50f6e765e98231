==============
top-route-16
==============

1. Run
======

The top of commit de4c1df with engine-route-9 inside: the history
copy-rate repair of the engine (bb30ce9), the placement's setup repair
without its buffering move (8bb442d) and the global-route derating of
Metal3 at 0.15 and Metal4 and Metal5 at 0.1 (de4c1df). ``make
eco-dcmp_top`` in the clone of top-route-15, from synthesis (the engine's
views had changed), top on 8 threads and routing on 14.

2. Cause of top-route-15's overflow
===================================

The congestion reports of top-route-15 were read by region and by net, and
the placed top was cut at x = 1,500 um. About 1,170 nets with every pin
south of the engines (y under 560 um) cross that line. They are the four
write heads' buses to the south arbiters, the bank data to the four
strip return registers, the arbiters' own request logic (whose cells
global placement spreads between their bank and the heads near the strip's
middle), the dispatcher and the split and detoured engine buses. The
channel is 320 um high, so at the old derating (Metal3 0.3, Metal5 0.15)
it holds about 1,100 horizontal tracks. Of the 6,637 overflow, 1,800 came
from one clock net of bank 0's arbiter that global routing had pushed
into the gcells under bank 1's edge, with 200 of usage in each of 9 gcells
of no capacity.

On top-route-15's tree, with no other change, global routing alone gave
the results below (scratch runs, two threads, no timing).

=========================================  ==========================
Derating, Metal2 / Metal3 / Metal4 / Metal5  Overflow
=========================================  ==========================
0.65 / 0.3 / 0.15 / 0.15 (top-route-15)      6,637 at the 20th iteration
0.65 / 0.15 / 0.15 / 0.15                    not clear at the 28th, stopped
0.5 / 0.15 / 0.1 / 0.1                       0 after 21 iterations
0.65 / 0.15 / 0.1 / 0.1                      0 after 24 iterations
=========================================  ==========================

The last row keeps Metal2 free for pin access and was taken. The average
use was 44% of Metal3 and 32% of Metal5.

3. Placement, tree and global routing
=====================================

=======================================  ============  ============
Figure                                   top-route-15  top-route-16
=======================================  ============  ============
synthesized cells                        41,794        41,794
placement's setup repair, start          -4.025 ns     -3.671 ns
placement's setup repair, end            -0.478 ns     -0.568 ns
endpoints over zero at that end          83            24
tree's repair, end (its own count)       -0.138 ns     -0.244 ns
hold buffers after the tree              273           340
global routing overflow                  6,637         0 (373 s)
global route's repair_design             .             975 buffers, 678 nets
global route's setup repair, start       .             -2.559 ns, 1,144
global route's setup repair, end         .             -0.511 ns, 6
global route's hold, end                 .             -0.064 ns, 1
antenna diodes                           .             608
=======================================  ============  ============

The placement's repair without its buffering move ended 0.09 ns worse
than top-route-15's but with 24 endpoints over zero against 83. The
global route's repair found 601 slew and 185 fanout misses and read setup
2.3 ns worse than the tree's estimate before its own repair. It ended on
u_history.g_bank[4].u_arbiter.request_address[5] (-0.511 ns); the worst
hold is a scan input (SCD) of engine 2's south return register.

4. Detailed routing and finish
==============================

Detailed routing ended with no violation in 1 h 37 min on 14 threads:
the first routing took 48 min (61,135 violations after the first pass,
894 after the fourth, 0 after the 35th), and three rounds of antenna
repair, each with its own detailed routing, took the rest (9 nets, then
1, then 0). Wire: 13.25 m, 1,717 mm of it on Metal2; 668,611 vias.

The finish stage's report (one extraction at nominal capacitance) gives
setup -1.86 ns (TNS -57.2 ns) and 66% utilization by its own measure. The
worst path runs from the far write register of engine 1's head 1 to
u_history.g_bank[4].u_arbiter.request_address[5]: its last net, driven by
a size-16 buffer from the placement's repair, carries 1.11 pF and takes
1.62 ns, and two rebuffer nets on the way carry 0.76 and 0.46 pF. Long
nets of this kind are what the ECO stage's repeaters are for.

5. First ECO round
==================

The ECO stage read the routed top with corner-scaled extraction at setup
-2.576 ns and hold +0.075 ns (slow), and setup +2.513 ns and hold
-0.064 ns (fast). It put 384 repeaters on 271 nets over 1,800 um, thinned
230 buffer strings of 4 or more (2,706 buffers out), repaired setup to
-0.162 ns in its own estimate and hold with 183 buffers, and added 164
diodes at the engine boundary. The incremental global route that followed
(3,362 nets without wires) stopped the session with a segmentation fault
in grt::GlobalRouter::updateDirtyRoutes. The flow's own global routing
runs with -allow_congestion (GLOBAL_ROUTE_ARGS), the incremental one ran
without it; the cause inside the router was not found.

Since the top's rounds (ECO_ROUTE = flow) take out every wire and leave
the detailed routing to the flow's own stage, the round now routes the
whole top globally again, with GLOBAL_ROUTE_ARGS and the layer
adjustments, instead of the incremental global route (commit e67198f).
The round was started again on that change, with the same edits as
before. Its global routing ended with 7 overflow after 30 extra
iterations (11 min 19 s), detailed routing with no violation in 1 h 15
min (15 nets needed an antenna round), and the GDS was written.

The routed round is worse, not better: the next round's extraction read
setup -3.620 ns and hold +0.018 ns (slow), and hold -0.071 ns (fast); the
finish report read -2.81 ns (TNS -255 ns) at nominal capacitance. The
second round was started, planned -0.411 ns in its own estimate, and was
stopped in its global routing once the cause below was found, since it
reroutes every net the same way.

6. Cause: detours of long nets in the global routing
====================================================

The worst paths of the routed first round run from the engines' write
heads to the request registers of history bank 4's arbiter. Their
largest wire delays (scratch script on the routed round with the
corner-scaled slow extraction, 459 failing endpoints read) are single
nets of 1.2 to 1.3 mm between pins, driven by size-16 buffers:

=====================================  ==========  ===========  ========
Net (driver to load)                   Pins apart  Wire delay   Extracted
=====================================  ==========  ===========  ========
net44210 (to request_data[46])         1,318 um    3.20 ns      1.42 pF, 4.3 kOhm
net44218 (to request_data[54])         1,261 um    2.56 ns      1.12 pF, 4.7 kOhm
net44225 (to request_data[61])         1,186 um    2.07 ns      0.99 pF, 4.2 kOhm
net64765 (to place53073)               1,065 um    3.24 ns      1.36 pF, 4.4 kOhm
=====================================  ==========  ===========  ========

Their routes are five to six times the distance between their pins:
net44210, whose pins lie at x = 1,227 and 2,545 um on y = 253 um, is
routed from x = 399 to 3,579 um and down to y = 7 um, 6.1 mm in all
(4.4 mm of it on Metal5). In the flow's own global routing the same net
had a straight guide (x 1,224 to 2,549 um, y 209 to 259 um), but another,
net43890 (to request_address[5], the flow's worst path), already ran 5.1
mm of guide for pins 1,080 um apart.

Global routing alone was then run again on two netlists (scratch
sessions, two threads, the flow's settings and layer adjustments, slack
from the corner-scaled slow extraction of the routed netlist); for the
nets on failing paths whose pins lie over 200 um apart, the sum of their
guide lengths was set against their pins' half perimeter:

==========================================  ===========  ============  ===========
Netlist                                     Guide/HPWL   Over 1.5 x    Over 2 x
==========================================  ===========  ============  ===========
flow's routed top (before the rounds)       1.48         340 nets      90 nets
first round's result                        1.45         140 nets      40 nets
first round, -critical_nets_percentage 10   1.45         140 nets      40 nets
==========================================  ===========  ============  ===========

The router's critical-net option changed nothing. Of the 340 detoured
nets of the first row, 114 have every pin in the south channel, 82 in
the north channel, 136 between them (the west and east columns and the
engine gap) and 8 span both channels. So the detours are not made by the
ECO's edits: each global routing of this placement sends a few hundred
long nets round congested regions, and which nets it sends changes with
each routing. A round repairs the nets that the last routing lengthened
and the next routing lengthens others, so the rounds do not converge on
this placement. The architecture plans about 760 wires across a
channel's middle and sets the channels' final heights from the
global-route congestion map; about 1,170 cross the south channel's
middle now (section 2), and the detours reach the middle region too.

7. Floorplan rules of the placed top
====================================

``make check-floorplan-dcmp_top`` on the placed database
(scripts/check_floorplan.py against flow/dcmp_top/floorplan_rules.toml):
PASS on every rule. Starting utilization 58.4% (at most 75.0), placed
64.0%; 16 macros on their edges and grid; no cell within 10 um of a
macro; every signal port on its edge; the keep-out region empty; routing
on Metal2 to Metal5 with the supply pins on TopMetal2; three scan chains
of 5,518, 5,518 and 104.

8. Sign-off of the first round
==============================

``signoff run signoff/dcmp_top.toml -j 4`` ran once on the first round's
result, with no patch and without --record, so runs/signoff.csv was not
renewed. It ended in SIGNOFF FAIL with 26 checks passed. The failed
checks are listed below.

==========  ==========================================================
Check       Result
==========  ==========================================================
slack       setup -3.620 ns slow (456 of 24,379 endpoints, TNS -432.7 ns), -0.281 ns typical; hold -0.071 ns fast (25 endpoints, at u_drain.good_count[3] SCD), -0.005 ns typical
electrical  245 pins over the slew limit at the slow corner, worst 6.133 ns at place53073/A
clocks      clock slew 311.1 ps at the typical corner (u_history.g_bank[2].u_arbiter.write_wait[0], CLK)
record      the top's rows of runs/signoff.csv differ from the run
==========  ==========================================================

Among the checks that passed are equivalence, crossings, gate-level
simulation, antenna, LVS, routing, IR drop and power. The drc check's
own line was not read before the build folder was lost with its
machine, so its result is not given here. The kit's antenna deck in its
stricter form (``make check-antenna``) passed on the first round's GDS.

9. Not run
==========

The remaining ECO rounds and the patch on this placement, and the
project's own checks of the routed top other than the floorplan rules and
the strict antenna deck. The next top (taller channels) starts from an
empty build folder.
