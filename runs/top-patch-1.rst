==============
top-patch-1
==============

1. Runs
=======

This record covers the patch stage on top-eco-6b and the first rounds of
the ECO stage with held routing:

- top-patch-1, the patch by hand (the commands that became
  flow/common/eco_patch.tcl and eco_held_*.py at commit 74917a1), first
  into a scratch folder, since moved to build/dcmp_top/eco/patch1;
- top-patch-2, the patch stage of commit 0d8b10e, which keeps the
  router's patch boxes, in build/dcmp_top/eco/patch;
- top-eco-8, a round of the stage of commit 3dfb3f1 on top-eco-6b with
  the flow's detailed routing of every net, stopped in its detailed
  routing to free the cores for the sign-off runs above;
- top-eco-9, the same round with held routing (``ECO_ROUTE = held``);
- top-patch-3, the patch stage of commit 87797d6 on top-eco-6b with the
  two slew nets and a delay on one SRAM clock pin, in
  build/dcmp_top/eco/patch (top-patch-2 moved to eco/patch2).

Each ran by hand (scratch runners outside the repository, each with the
stage's scripts read from a copy), with 4 threads unless said otherwise.

2. The patch
============

top-eco-6b left 4 pins 0.006 ns over the 0.75 ns slew limit at the slow
corner: u_engine1/hrsp_data[18] and u_engine3/hrsp_data[34], and the
diodes beside them. A scratch STA session with sign-off's parasitics
(slow corner, func mode) shows each net driven by a mux2_2 across 0.76 mm:

::

  hrsp_data[226]: _51992_/X (sg13g2_mux2_2) at (2039, 474) um to
    engine_diode_1420/A and u_engine3/hrsp_data[34] at (2795, 501 and 522) um
    wire 0.221 pF, slew 0.649 ns at the pin in that session, slack +4.315 ns
  hrsp_data[82]: _47649_/X (sg13g2_mux2_2) to u_engine1/hrsp_data[18]
    wire 0.232 pF, slew 0.640 ns at the pin, slack +2.869 ns

The library has no stronger mux2. The patch gives each net one
sg13g2_buf_8 beside its driver, which then drives only the buffer
(eco_patch.tcl). The legalizer moved the two buffers by 8 um at most.

Every round so far has had the flow's detailed routing route every signal
net again, since the router cannot take its own routed database back
(records top-eco-1 and engine-eco-1). That moved untouched long wires by
0.1 to 0.3 ns, while top-eco-6b's setup margin is 0.094 ns. The patch
therefore routes only its 4 nets, with every other wire held
(eco_held_route.py). A scratch session reads the patched database as
DEF. Every net that has wires becomes a special net whose wires are its
boxes, and global and detailed routing then route the nets that have
none. The router neither routes nor moves special nets, and keeps clear
of their boxes as it keeps clear of the supply grid. The 4 nets' routing
is written as a DEF of its own. eco_held_merge.py writes it into the
patched database in the form the DEF reader uses, then writes the
database as DEF again. It stops unless those nets read as they were
routed and every other line reads as in the patched database.

top-patch-1:

::

  ECO held route: 74027 nets held with 1102469 boxes (22 s)
  ECO held route: routing 4 nets
  [INFO DRT-0199]   Number of violations = 72.    (first pass)
  ... 4, 1, then 0 after the third pass
  ECO held route: 4 nets routed and written (185 s)
  ECO held merge: 4 nets written back; the rest is the held database's

Its DEF differs from the patched database's DEF only in the 4 nets'
routing (216 lines). The repository's stage of commit 74917a1, run on
the same input, gave the same patched DEF and routes byte for byte. The
merge check failed as it should on two bad inputs: a routed DEF naming a
net that has wires in the held database, and one with an unknown via.
The flow's fill, report and GDS followed, 15 minutes in all.

3. Sign-off of top-patch-1
==========================

``signoff run signoff/dcmp_top.toml -j 8 --record`` (repository at commit
1fe11cb, where the dcmp_top:electrical pending row was taken out; 35
minutes):

::

  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  FAIL  routing      5 of 6 items passed
        fail rules/Metal_Spacing/Metal2: 1 ...: hrsp_data[226] and net64730 at 2794.080 480.245 um
  FAIL  drc          3 of 4 items passed
        fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (2794.02, 480.25)
  SIGNOFF FAIL dcmp_top (not signed off): 28 passed; failed: routing, drc

The slew pins are gone, and setup and hold pass at every corner
(+0.093 ns setup at the slow corner, +0.064 ns hold at the fast corner).
The one failure is a Metal2 spacing of 0.17 um between the new
hrsp_data[226] wire and a minimum-area patch box of net64730
(RECT ( -100 -570 100 0 ) at its via stack at (2794.08, 480.90) um). The
held boxes had left every patch out: the wire path iterator that
eco_held_route.py read gives the segments and vias of a wire but not its
patch boxes, 110,953 in this database. The scratch router did not see
the patch and reported no violation.

4. top-patch-2
==============

Commit 0d8b10e reads every RECT of the held DEF as a box of its net. It
stops unless their count matches the RECT words in the DEF's nets. That
check stopped the first attempt at 110,025 of 110,953: 928 patches stand
on TAPER parts of non-default-rule nets, which the pattern then left
out. The merge also writes a non-default-rule net's parts with the rule
except where TAPER.

::

  ECO held route: 74027 nets held with 1213422 boxes, 110953 of them patches (15 s)
  ECO held route: 4 nets routed and written (125 s)

The new route moves the jog that stood at y = 480.06 um down to
479.64 um, 0.59 um from the patch. Fill, report and GDS followed.

5. extract_parasitics drops patch boxes
=======================================

A round of the ECO stage extracts the routed database first, as sign-off
extracts it. The first held round (top-eco-9) wrote its held DEF with no
patch at all, where its input has 110,960. A scratch session on
top-eco-6b's 6_final.odb counted the RECT entries of every wire:

::

  read                110959
  remove_fillers      110959
  global_route -start_incremental / -end_incremental   110959
  extract_parasitics       0

extract_parasitics writes every wire again in its own order and drops the
patches as it does. The flow's final stage extracts in a session that
writes no database, which is why the flow's databases keep them. A held
round therefore takes each held net's wiring from its input DEF (the
last round's 6_final.def) wherever its pins read the same, in the scratch
session and in the merged database (eco_held_def.py). It stops if a held
net would keep wiring without its patches.

6. Held rounds: top-eco-8 and top-eco-9
=======================================

The stage of commit 3dfb3f1 (margin 0.6 ns) on top-eco-6b repeats the
trial of record top-eco-6 (it plans +0.424 ns). With the flow's detailed
routing (top-eco-8) it rerouted 451 nets globally and then every net in
detail. It was stopped in the first optimization pass of detailed
routing, with 35,869 violations left from the first pass, to free cores
for the sign-off runs. No figure of it was kept.

With held routing (top-eco-9), the session left 462 nets without wires:
451 that it touched and 11 whose wires the incremental global route had
taken although their pins were unchanged. The first attempt stopped on
those 11 (the stage's own check: nets without wires that it was not asked
to route); commit 1fe11cb now lists every net without wires. Global
routing of the 462 nets among the held boxes needed 5 extra passes to
clear its overflow. Detailed routing then came down from 848 violations
to 62 (Metal2 spacing 34, shorts 27, Metal3 spacing 1) and stayed there
through its stubborn-tile passes. The same happened with the patches
restored (4,764 violations in the first pass, then 848 down to 62).
Where the round resized or moved a cell, a held wire over the cell's pins
can leave them no access, or short them, and the router may not move it.
The next attempt released every held net with a box on Metal1 or Metal2,
or a via from them, within 1 um of a cell that the round added, moved or
resized, and routed those nets again (commit 87797d6; 157 cells, 688 nets
released, 1,150 nets routed on 3 threads). Detailed routing went 9,861,
2,067, 1,926, 163, 92, 83, 81 and 81 violations (Metal2 spacing 62,
Metal3 spacing 6, Metal4 spacing 1, shorts 12). It was stopped there,
after 40 minutes, and the violations were not located. A third start on
8 threads with 8 passes, meant to write their locations, was stopped after
its first pass (9,861 violations, 30 minutes in) for lack of time. Held routing
serves the patch. For a round of hundreds of nets it is not yet usable.
The rounds keep the flow's detailed routing (``ECO_ROUTE = flow``).

Two of these runs shared the machine with stray processes. Five routing
sessions of earlier top-eco-9 attempts kept running after their runner
scripts were stopped, since only the scripts had been ended. At 16:35
the system's out-of-memory killer ended a sign-off run of top-patch-2
(section 7) in its DRC step. Runs are now stopped by the ids of their
openroad processes, and side runs start with a raised out-of-memory
score.

7. Sign-off of top-patch-2
==========================

``signoff run signoff/dcmp_top.toml -j 8 --record`` on the repository at
commit 0d8b10e. The first start was ended by the out-of-memory killer
after its timing checks. The second start ran whole, in 46 minutes:

::

  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          12 of 12 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim (24 of 24), antenna, placement, power, parasitics, grid,
        clocks, constrained, exceptions, sdc, mutants, macros, rtl, ir,
        crossings, equiv, structure, coverage, bench and the rest
  SIGNOFF PASS dcmp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.093, +1.820 and +2.538 ns and hold +0.077, +0.093 and +0.064 ns
(slow, typical, fast; func mode; shift mode +25.57 ns setup, +0.064 ns hold
at the fast corner). IR drop 0.092%. Power 230.6 mW. Cell area 1,497,967
um2. 10.37 m of wire, 558,616 vias. runs/signoff.csv holds these figures.

Own checks on the first start's parasitics, which are the same layout's
(scratch runner, the commands of ``make checks``):

- scan shift, TopMetal2 spacing, stage margins and the floorplan report
  PASS;
- flat timing FAIL at the slow corner in func mode: -0.075 ns, the same
  path as sign-off's worst (+0.093 ns there); the other three runs pass;
- clock slew FAIL at the slow corner in both modes: reorder bank 0 port
  B leads its registers by 1.008 ns, as on top-eco-6b;
- layer-RC correlation FAIL, as on top-eco-6b.

A scratch STA session of the flat netlists (flat_timing.tcl's set-up,
then the endpoints under zero) lists 12 endpoints from -0.075 to
-0.049 ns. Eight of them are inside the engines: u_copy.head_index[0][1]
and [0][3] of each engine, at -0.074 and -0.050 ns. The engine's own
sign-off passes those paths with its worst slack of +0.218 ns. On
sign-off's worst top path, every stage of the flat analysis reads about
1% slower than sign-off's, clock paths as well as data. The flat
analysis thus differs from sign-off by more than the engine views can
explain. The cause was not found, and no repair at the top can reach
the engines' own paths.

8. top-patch-3
==============

The stage's own clock check (scripts/clock_slew.tcl) still read reorder
bank 0 port B 1.008 ns ahead of its registers. Its clock pin shares a net
with port A's pin, which leads by 0.934 ns, under a size-16 tap buffer. A
scratch STA session with sign-off's parasitics put the port's margins
at +0.17 ns of hold into its address pins at the fast corner, and +1.90 ns
of setup from its clock at the slow corner. So a small delay on that pin
alone costs nothing that binds. Commit 87797d6 lets the patch give a
named pin a buffer of its own (ECO_PATCH_PINS, sg13g2_buf_1). top-patch-3
is the patch stage of that commit on top-eco-6b, with the two slew nets
and u_reorder.g_bank[0].u_bank.u_macro/B_CLK:

::

  [INFO FLW-0976] ECO patch puts in 3 buffers; 6 nets lose their wires: clock_tap_sram_u_reorder_g_bank_0_u_bank_u_macro_net ...
  ECO held route: 74026 nets held with 1213413 boxes, 110953 patches in the DEF; 0 nets released (22 s)
  ECO held route: 6 nets routed and written (203 s)

The first start stopped on the held routing's own check: the stage had
left the new clock net out of its list, since it took signal nets only.
The stage now takes clock nets too.

A trial session of the ECO stage on the result (``ECO_ROUTE=none``)
reads setup +0.093 ns and hold +0.077 ns at the slow corner, and
+0.064 ns of hold at the fast corner, as sign-off read top-patch-2.
scripts/clock_slew.tcl on its slow-corner extraction, scaled as sign-off
scales it, passes:

::

  u_reorder.g_bank[0].u_bank.u_macro/A_CLK   2.848   3.782   42   -       0   0.934
  u_reorder.g_bank[0].u_bank.u_macro/B_CLK   2.954   3.808   10   3.872  32   0.902
  CLOCK SLEW PASS: func slow

The SRAM clock slew there is 0.076 ns.

``signoff run signoff/dcmp_top.toml -j 8 --record`` on the repository at
commit 94a4b68, 44 minutes:

::

  PASS  electrical, slack, routing, lvs, drc (3 of 3), gatesim (24 of 24),
        clocks and every other check
  SIGNOFF PASS dcmp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The figures are top-patch-2's to the picosecond: setup +0.093 ns (slow),
hold +0.064 ns (fast), power 230.6 mW, IR drop 0.092%. Cell area is
1,497,974 um2 and there are 558,622 vias. runs/signoff.csv holds them.

Own checks on its parasitics (scratch runner, the commands of ``make
checks``):

- clock slew PASS at every corner in both modes. At the slow corner
  every SRAM port leads its registers by 0.805 to 0.988 ns, reorder bank
  0 port B by 0.902 ns and its port A by 0.934 ns. SRAM clock slew is
  0.076 ns at most, at the new buffer's pin.
- floorplan report PASS: each macro's lead over all its registers is
  0.840 to 0.998 ns, and reorder bank 0 port B's 0.886 ns. Stage
  margins, scan shift and TopMetal2 spacing PASS.
- flat timing FAIL, -0.075 ns, as on top-patch-2 (section 7).
- layer-RC correlation FAIL: over the 2,000 worst setup paths, mean error
  -4.28% (4.87% absolute) at placement and -2.12% (3.18%) at global
  route, 361 and 11 paths over 10%, worst -14.00% and -12.71%
  (top-eco-6b: 4.88% and 3.63% absolute).

top-patch-3 is the top's result. The signoff/pending row top_checks is
gone.

9. Flat timing with the flow's Liberty
======================================

The flat analysis's 1% a stage came from the standard cells' views.
scripts/flat_timing.tcl and scripts/clock_slew.tcl read the cells'
Liberty from the kit's own folder (libs.ref), which holds revision 0.1.4.
The flow reads the copy in the technology set-up, taken from the flow
platform, and sign-off reads the flow platform's file: both are revision
0.1.3. The two revisions differ in their delay tables and in the cells'
input capacitances (sign-off's timing script, in its run folder, names
the file that it reads). Both scripts now read the technology set-up's
copy (CELL_LIB_DIR, by default build/tech/ihp-sg13g2/lib). The SRAMs'
views are the kit's, as in the flow and sign-off.

On top-patch-3 with engine-route-4 (sign-off's netlists and parasitics,
one sta session a corner and mode, scratch runner with the commands of
``make checks``):

::

  Flat timing func slow: worst setup slack 0.093 ns, worst hold slack 0.077 ns
  FLAT TIMING PASS: func slow
  Flat timing shift slow: worst setup slack 25.322 ns, worst hold slack 0.077 ns
  Flat timing func fast: worst setup slack 2.538 ns, worst hold slack 0.047 ns
  Flat timing shift fast: worst setup slack 27.497 ns, worst hold slack 0.047 ns

Setup now equals sign-off's at both corners, and so does hold at the slow
corner. Hold at the fast corner reads +0.047 ns flat against +0.064 ns in
sign-off with the engines' views. The worst path across an engine
boundary has +0.704 ns of setup at the slow corner and +0.211 ns of hold
at the fast corner (scan_in[4] into u_engine2). The signoff/pending row
flat_timing is gone.

scripts/clock_slew.tcl with the same views passes at every corner in both
modes, at both levels. The SRAM ports of the top lead their registers by
0.806 to 0.988 ns at the slow corner (0.805 to 0.988 ns with 0.1.4), and
reorder bank 0 port B by 0.903 ns.

With 0.1.4 the flat analysis read -0.075 ns (section 7). The README lists
that revision as not checked.

10. Antennas and density on top-patch-3's GDS
==============================================

The engine's abstract carries no antenna areas, so sign-off's antenna
check leaves the gates behind the engine boundary out. top-patch-3's GDS
(engines included) was run through a copy of the kit's antenna deck in
which only a diode protects a gate, the strictness that the sign-off
tool's notes on this kit describe: 45 minutes on one thread, with a
copy of the deck made by hand. scripts/antenna_strict.py writes the same
copy at run time (compared byte for byte). Its first run stopped with no
report, since the deck reads a relative report path from the GDS's
folder; with an absolute path its second run (commit a5ceed9, 1 h 50 min
beside the routing of top-route-10) ends:

::

  20 gate shapes over the deck's limit, 6 over 220
  FAIL  6 gate shapes over a cumulative ratio of 220, the worst 273.7 at (1235.580, 454.200)
  ANTENNA STRICT FAIL

Ten gates are over the deck's cumulative limit of 200, each with two gate
shapes:

::

  (1235.58, 454.2) 273.7   fanout64837/A, on hreq_row[20] from u_engine2
  (1210.14, 489.96) 246.1  fanout64833/A, on hreq_row[22] from u_engine2
  (1313.82, 2243.88) 244.1 fanout64898/A, on hreq_row[4] from u_engine0
  seven more at 200.0 to 215.1, at SRAM inputs of history banks 2, 4, 7
  and reorder bank 3 and inside u_engine2

The notes allow up to 220 to stand, so three gates fail. Each is a fanout
buffer that a repair after global routing put on an engine output's net:
the flow puts a diode beside each gate that an engine output drives before
global routing (pre_global_route.tcl), and 107 such later gates on
top-patch-3 are on nets with no diode at all. The ECO stage now adds a
diode beside each gate on the engine boundary whose net has none, after
its repairs (eco.tcl, step 3b). A trial round on top-patch-3 adds 118
(the 107 and 11 behind its own new slew buffers) and plans the same
timing as without them (+0.424 ns setup, +0.095 ns hold at the slow
corner). The signoff/pending row antenna_strict holds the figure until a
layout built with the stage passes.

The kit's density deck on the same GDS (its run_drc.py with
``--density_only``, 60 minutes) fails, since the top has no metal fill:
Activ 30.0% (at least 35%), Metal1 25.3%, Metal2 15.5%, Metal3 21.0%,
Metal4 15.9%, Metal5 11.6% (at least 35% each), TopMetal1 11.9% and
TopMetal2 23.3% (at least 25%). Sign-off's DRC runs the main rules, as a
release does, and passes.
