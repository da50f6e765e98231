==============
top-route-10
==============

1. Run
======

``make signoff JOBS=4`` in a fresh clone of the repository with an empty
build folder outside it (/var/cache, as build/ is here), the first build
of both levels from an empty folder with the present stages.

The clone was made at commit 7ea30fa and the run started there. While the
engine was being routed, the clone took commits bf56677 and 99dadee, which
change only the top's placement hook, the ECO and patch scripts, the
project's checks and documents, none of them an input of the engine. Once
the engine's views were written, the run was stopped during the top's
synthesis, the clone took commit 5c35a9f (so that the ECO stage follows
finish-% and routes at the routing thread count), and `make signoff` was
started again at commit 217f7f6. Every engine stage was kept, since the
content of its inputs had not changed, and the top started from an empty
folder. During the top's routing the clone took commit 9c4beaa (the ECO
stage's boundary diodes, the antenna check), before the ECO stage began,
so the ECO stage is that commit's.

2. Engine
=========

The engine took 39 minutes from synthesis to its views on 6 threads. Its
databases are bit for bit those of engine-route-4, the signed-off engine:

::

  file           this run       engine-route-4 (md5, first 12 digits)
  3_place.odb    9ba9f54edd45   9ba9f54edd45
  5_2_route.odb  112d28cbd185   112d28cbd185
  6_final.odb    d0a8e8a843d9   d0a8e8a843d9
  6_final.v      a1dbb056a672   a1dbb056a672

3. Top, through the tree
========================

Synthesis, floorplan, global placement and the placement's slew repair
are bit for bit top-route-5's (1_synth.odb, 2_floorplan.odb,
3_3_place_gp.odb and 3_4_place_resized.odb have the same md5 sums). The
placement's new setup repair (flow/dcmp_top/post_place.tcl) then ran on
8 threads:

::

  [INFO RSZ-0094] Found 440 endpoints with setup violations.
      final |      24 |      99 |        9 |      0 |     7 |    +0.0% |    0.017 |        0.0 |        0.0 |      0 | u_dispatch.taken_bytes\[10\]$_DFF_PN0_/D

The placed top, by flow/dcmp_top/report_place.tcl at the slow corner with
ideal clocks in func mode:

::

  figure setup_wns_clk_core_ns -0.029617
  figure setup_wns_clk_egress_ns 0.731344
  tns max -0.06
  figure placed_cells 68688
  figure utilization_pct 62.7
  u_history.g_engine[1].g_head[1].write_register[70]$_DFF_P_/D (sg13g2_sdfrbpq_2)    7.92    7.95   -0.03 (VIOLATED)
  u_dispatch.taken_bytes[10]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.88    7.90   -0.03 (VIOLATED)

That is within the specification's -0.43 ns (clk_core) and -0.40 ns
(clk_egress) for a placed level; top-route-5 read -2.60 ns there. The
tree stage, with the same trunk and balance:

=================================  ==================  ==================
Figure                             top-route-5         top-route-10
=================================  ==================  ==================
placed clk_core WNS                -2.60 ns            -0.030 ns
clock balance                      324 pads, 3.630 ns  326 pads, 3.636 ns
setup after the tree's repair      -0.246 ns           +0.007 ns
hold buffers after the tree        292                 279
=================================  ==================  ==================

4. Routing and finish
=====================

Global routing (21 minutes) ended with no overflow, and detailed routing
(59 minutes on 14 threads, alone on the machine but for one-thread checks)
with no violation. The flow's final report gives setup -0.35 ns (TNS
-12.96 ns) in its own session; top-route-5's gave -0.20 ns (-10.37 ns).

5. ECO rounds
=============

The stage's own extraction, scaled for each corner as sign-off scales it:

=============================  ==============  ==============  ==============
Figure                         before round 1  after round 1   after round 2
=============================  ==============  ==============  ==============
setup, slow corner             -0.841 ns       -0.288 ns       +0.088 ns
hold, slow corner              +0.070 ns       +0.071 ns       +0.088 ns
hold, fast corner              -0.029 ns       -0.028 ns       +0.069 ns
clock pins over 0.15 ns        22              0               0
pins over the slew limit       .               .               4 or more,
                                                               up to 1.24 ns
router violations              0               0               4
=============================  ==============  ==============  ==============

Round 1 chained 6 far clock nets (16 buffers), buffered one input port,
put 164 repeaters on 125 long nets (after taking out 28 that the
legalizer had moved over 250 um), made 161 buffer strings into single
nets (2,003 buffers out), moved 7 SRAM clocks, upsized 167 drivers,
buffered 123 nets beside their drivers, and added 109 antenna diodes at
gates on the engine boundary whose nets had none (the stage's new step).
Its detailed routing ended with no violation. top-route-5 read -0.669 ns
before its first round, so this route starts 0.17 ns further back.

Round 2 put 47 repeaters on long nets, made 6 buffer strings into single
nets (83 buffers out), upsized 45 drivers, buffered 31 nets beside their
drivers, added 45 hold buffers and 3 boundary diodes. Its detailed
routing (47 minutes) ended with 4 violations after 60 passes: Metal4
shorts of net39109 (from place39110 to
u_history.g_bank[5].u_arbiter.request_data[35], 775 um along the top edge
of history bank 5's macro) with the macro's VDD and VSS pins, at
(1680.9, 202.3) and (1741.8, 202.3). The stage does not stop on router
violations: the next round routes every net again. Only the last round's
routing stays, so the stage's result has to be checked for them; sign-off's
DRC would fail on them. Its report at the slow corner names slew misses on
repeater and wire nets up to 1.24 ns (limit 0.75 ns).

6. Stopped, and started again
=============================

Round 3's session upsized 22 drivers, buffered 12 nets beside their
drivers, added 14 hold buffers and 4 boundary diodes, and handed 633
rerouted nets to the flow's detailed routing. The run was stopped at the
start of that routing, since it could not have ended in the time left.
Rounds 1 and 2 were kept with their key (cf2fba4a...).

`make signoff JOBS=4` was started again in the same clone and build
folder at commit fd5e5af (documents and scripts/antenna_strict.py only
since 9c4beaa): rounds 1 and 2 were kept ("kept, its inputs are
unchanged") and round 3 was done again from its start, with the same
figures as above.

7. ECO rounds 3 and 4
=====================

The stage's own extraction, scaled as before:

=============================  ==============  ==============
Figure                         after round 2   after round 3
=============================  ==============  ==============
setup, slow corner             +0.088 ns       +0.030 ns
hold, slow corner              +0.088 ns       +0.136 ns
hold, fast corner              +0.069 ns       +0.078 ns
clock pins over 0.15 ns        0               0
router violations              4               6
=============================  ==============  ==============

Round 3 took out 27 of its 52 new repeaters, which the legalizer had moved
over 250 um (at most 850 um), and kept 25 on 29 long nets; it made 8
buffer strings into single nets (110 buffers out). Round 4 took out 29 of
38 and kept 9 on 21 nets, made 2 strings into single nets (37 buffers
out), upsized 13 drivers and buffered 10 nets beside their drivers, added
3 boundary diodes and handed 332 rerouted nets to the router. Most new
repeaters are taken out because the engine cluster has no rows: a
repeater whose point lies over an engine is legalized to the nearest row
outside it.

Each round's detailed routing (about 45 minutes on 14 threads) ended with
Metal4 shorts of the same net, net39109 (from place39110 to
u_history.g_bank[5].u_arbiter.request_data[35]), against the VDD and VSS
pins of history bank 5's macro: 4 in round 2, 6 in rounds 3 and 4, none
removed after the 20th of 64 passes. In round 3's database the net runs
on Metal5 along y = 202.44 um, inside the top 0.24 um of the macro (its
top edge is at 202.68 um), and drops by Via4 onto Metal4 at x = 1725.6
and 1742.9 um, among the macro's upright Metal4 supply pins. The flow's
final report of round 4 reads +0.40 ns of setup in its own session.

8. Patch
========

The last round's result, extracted by the patch's pick at the slow
corner, has 8 pins over the slew limit of 0.75 ns, each at the end of a
net of 2.2 to 2.9 mm that runs over an engine from a size-8 buffer east or
south of the engine cluster:

::

  wire64675/A                             0.75    1.28   -0.53 (VIOLATED)
  wire64563/A                             0.75    1.11   -0.36 (VIOLATED)
  wire64676/A                             0.75    0.90   -0.15 (VIOLATED)
  place47309/A                            0.75    0.89   -0.14 (VIOLATED)
  wire49814/A                             0.75    0.88   -0.13 (VIOLATED)
  wire56447/A                             0.75    0.84   -0.09 (VIOLATED)
  wire60098/A                             0.75    0.81   -0.06 (VIOLATED)
  wire64677/A                             0.75    0.80   -0.05 (VIOLATED)

The patch stage was changed during the run and run alone on round 4 by
`make eco-patch-dcmp_top` (so the ECO stage's key at its end is the new
one; the rounds' own inputs did not change):

=======  ==============================================  ======================================
Commit   Patch                                           Outcome
=======  ==============================================  ======================================
66597b2  the 8 nets buffered beside their drivers,       the held routing stopped on 2 antenna
         net39109 routed again (new: router              violations at load gates of two of the
         violations of the last round)                   nets (cumulative ratios 226.4 and
                                                         490.3, limit 200)
9d3076f  4 of the 8 nets buffered on their route where   the held routing of the 17 nets stayed
         it leaves the engine (0.775 to 0.85 of its      at 2 violations from the first pass to
         length), the rest beside their drivers; 17      the 57th; stopped, not located
         diodes beside the gates of the touched nets
294afbb  the same, with each 20 um bin's room taken by   2 violations again after 10 passes;
         the buffer placed there                         stopped
559a3f4  no buffer (`ECO_PATCH_NETS` and                 net39109 routed clean with every other
         `ECO_PATCH_PINS` empty): net39109 alone          wire held (38, 1, 1, 0 violations over
         routed again                                     four passes, 88 s)
=======  ==============================================  ======================================

The last is the result. The 8 slew misses stay in it. (The 2 violations
of 9d3076f's held routing were located later, in its report: 2 Metal2
shorts between net64747 and a held net over a new diode; run record
top-patch-4, which fixes the misses.) The split buffers
could only go where the route leaves an engine, near the loads, so the
part from the driver stayed over 2 mm long; buffers beside a driver of
the same size shorten no wire.

9. Sign-off
===========

The clone then ran, at commit 559a3f4, `make -k -j 3 signoff-dcmp_engine
signoff-dcmp_top check-antenna JOBS=6`, the first half of `make signoff`
as it stood (the two levels side by side).

Engine: SIGNOFF PASS, 28 passed, with the figures of engine-route-4
(setup +0.218 / +2.536 / +2.942 ns and hold +0.238 / +0.117 / +0.039 ns,
slow / typical / fast; IR drop 0.108%; 35.7 mW).

Top: SIGNOFF FAIL, 26 passed; failed: lvs, electrical, levels, record. Only electrical is the layout's own miss. The lvs error (inside dcmp_engine: nothing shows that the macro is clean) and the levels failure (no run of the engine's own has judged this GDS) are taken to come from running the two levels' sign-off side by side: both runs started together, the engine's run empties its folder first, and it ended in PASS 29 minutes into the top's run; no rerun has confirmed this. The record check compares with top-patch-3's recorded figures: power 87.3 mW against 230.6 mW (the engines' own power was not counted, which points to the same cause) and 4,906 excepted endpoints against 4,938. The top's own LVS items passed (12 of 13), and the Makefile now runs the engine's sign-off first. The electrical check fails on slew alone, on the 8 pins of section 8:

::

  FAIL  electrical   13 of 19 items passed, 1052 s
        fail slew/func/slow_1p08V_125C: 8 pins over; worst wire64675/A 1.283 ns (at most 0.75), wire64563/A 1.113 ns (at most 0.75)
        fail slew/func/typ_1p20V_25C: 2 pins over; worst wire64675/A 1.038 ns (at most 0.75), wire64563/A 0.8937 ns (at most 0.75)
        fail slew/func/fast_1p32V_m40C: 1 pins over; worst wire64675/A 0.8552 ns (at most 0.75)

Setup +0.099 / +1.876 / +2.568 ns and hold +0.116 / +0.107 / +0.072 ns (slow / typical / fast, func mode); DRC 0 (the kit's main rules, 4,268 s); IR drop 0.111%; the gate-level simulation passes 24 of 24; mutants pass.

The strict antenna check (scripts/antenna_strict.py) passes on this
layout, whose ECO rounds added the boundary diodes: 10 gate shapes over
the deck's limit of 200, worst 215.1, none over 220 (top-patch-3: 3 over
220, worst 273.7).

The rest of the project's checks (flat timing, clock slew, scan shift,
TopMetal2 spacing, the four-state reset check, layer RC, stage margins and
the floorplan report) were not run on this layout: the session ended
first.

10. Sign-off again, after the engine's
======================================

The top's whole sign-off ran again on the same layout in the same clone
and build folder (`signoff run signoff/dcmp_top.toml -j 8`, commit
559a3f4), this time after the engine's run had ended in SIGNOFF PASS.
lvs and levels now pass, and the power counts the engines:

::

  PASS  lvs          12 of 12 items passed, 2077 s
        note: black boxes, not checked inside: dcmp_engine (passed in .../build/signoff/dcmp_engine/report.json)
  PASS  levels       1 of 1 items passed, 0 s
  FAIL  record       15 of 16 items passed, 0 s
        fail excepted_endpoints: 4906, recorded as 4938 (within 0.02)
  SIGNOFF FAIL dcmp_top (not signed off): 28 passed; failed: electrical, record; not applicable: lock, frozen, rebuilt, faults

This confirms the reading of section 9: the lvs and levels failures came
from the two levels' sign-off running side by side. Power is 230.08 mW
(top-patch-3: 230.6 mW). electrical fails on the same 8 slew pins. The
record check compares with top-patch-3's figures: this layout has 4,906
excepted endpoints against 4,938 and 51,999 timed endpoints against
52,015. Every other recorded figure is within 2%. Both final netlists
have the same 10,820 flip-flops and 187 clock gates (counted by cell name
in their Verilog), so the 16 fewer endpoints are not registers; their
cause was not traced. Both layouts come from the same synthesized netlist
through different ECO rounds.
