===========
top-eco-6
===========

1. Runs
=======

Two sixth rounds of the ECO stage, side by side, each on the result of
top-eco-5, with the stage of commit 9c07a4a (an SRAM clock that leads its
ports' registers by too little may lose one of the clock trunk's pad
buffers in its branch). Both were run by hand (scratch runner outside the
repository, the commands and settings of flow/flow.mk's round, the stage's
scripts read from a copy), each into a folder of its own, with 7 threads:

- top-eco-6, the stage's setup margin as flow/flow.mk sets it
  (ECO_SETUP_MARGIN = 0.3 ns), since moved to build/dcmp_top/eco/round6;
- top-eco-6b, ECO_SETUP_MARGIN = 0.6 ns, for the spread of the routed
  wires between rounds that top-eco-5's diagnosis found (0.3 to 0.5 ns
  between a round's plan and its sign-off).

2. The rounds' own figures
==========================

Both sessions read top-eco-5 as sign-off did (setup -0.184 ns at the slow
corner, hold +0.059 ns at the fast corner) and made the same wire and
clock changes:

::

  [INFO FLW-0951] ECO repeats 5 nets over 1800 um with 7 repeaters; ...
  [INFO FLW-0956] ECO makes 2 buffer strings of 4 or more into single nets, removing 12 buffers.
  [INFO FLW-0956] ECO makes 1 buffer strings of 4 or more into single nets, removing 5 buffers.
  [INFO FLW-0952] ECO delays 11 clock leaves with 12 buffers.
  [INFO FLW-0954] ... history bank 1: port leads 0.971 ns, now 0.841 ns.
  [INFO FLW-0954] ... history bank 5: port leads 0.982 ns, now 0.852 ns.
  [INFO FLW-0954] ... history bank 7: port leads 0.768 ns, now 0.859 ns.
  [INFO FLW-0954] ... reorder bank 0: port leads 0.798 to 0.872 ns, now 0.887 to 0.960 ns.
  [WARNING FLW-0960] ... reorder bank 1 with port leads 0.801 to 0.932 ns, outside 0.83 to 0.97 ns.
  [INFO FLW-0954] ... reorder bank 2: port leads 0.813 to 0.845 ns, now 0.899 to 0.931 ns.
  [INFO FLW-0954] ... reorder bank 3: port leads 0.722 to 0.848 ns, now 0.809 to 0.934 ns.
  [WARNING FLW-0960] ... reorder bank 3 with port leads 0.809 to 0.934 ns, outside 0.83 to 0.97 ns.
  [INFO FLW-0955] ECO moves 6 SRAM clocks, adding 2 buffers and removing 4.
  [INFO FLW-0938] ECO upsizes 4 drivers for slew and capacitance; 173 pins still over 0.6 ns.
  [INFO FLW-0937] ECO buffers 6 nets that still miss the slew limit beside their drivers.

Reorder banks 1 and 3 stay outside the stage's window of 0.83 to 0.97 ns
but inside the specification's 0.8 to 1.0 ns by the stage's measure: the
spread between their two ports (0.13 ns) leaves no room for a step of one
buffer.

Setup repair by sizing, then hold:

==========================  =========================  =========================
Figure                      top-eco-6 (margin 0.3)     top-eco-6b (margin 0.6)
==========================  =========================  =========================
endpoints under the margin  518                        737
cells resized               57                         280
planned setup, slow         +0.300 ns                  +0.408 ns (9 endpoints
                                                       under the margin left)
hold buffers                7                          7
nets routed again globally  232                        894
==========================  =========================  =========================

Times: each session 4 to 5 minutes; the first pass of detailed routing
49 minutes with one antenna round after it (top-eco-6) and 40 minutes with
two (top-eco-6b), on 7 threads, side by side with a sign-off run; fill,
report and GDS 15 minutes each. No router violation is left in either.

3. Sign-off
===========

``signoff run signoff/dcmp_top.toml -j 8 --record`` on each result, with
its folder as build/dcmp_top/eco/results.

top-eco-6 (margin 0.3 ns; repository at commit e4c6f7c, 47 minutes):

::

  OPEN  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 2 pins over; worst u_engine1/hrsp_data[18]
             0.7538 ns (at most 0.75), engine_diode_627/A 0.7538 ns
        (and the same in shift mode)
  OPEN  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.12342 ns (at least 0),
             u_history.g_engine[2].g_head[0].write_head_valid$_DFF_PN0_/Q to
             u_history.g_bank[1].u_arbiter.request_data[46]$_DFF_P_/D;
             19 of 23663 endpoints miss, by 0.5233 ns in all
  PASS  gatesim (24 of 24), drc (main rules), lvs, routing, ir, power,
        clocks, antenna, crossings, equiv, rtl, mutants, bench, coverage
        and the rest
  SIGNOFF OPEN dcmp_top (not signed off): 28 passed; open: slack, electrical

Hold +0.101 ns at the slow corner and +0.061 ns at the fast corner; IR
drop 0.092% VSS and 0.077% VDD; power 230.6 mW; cell area 1,505,038 um2;
10.37 m of wire and 562,901 vias.

top-eco-6b (margin 0.6 ns; repository at commit e4c6f7c with the ECO
stage's change of commit 5dc113c in the working tree, which sign-off does
not read; 46 minutes):

::

  OPEN  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 4 pins over; worst u_engine1/hrsp_data[18]
             0.756 ns (at most 0.75), engine_diode_627/A 0.7559 ns
             (then engine_diode_1420/A 0.7558 ns and u_engine3/hrsp_data[34] 0.7558 ns)
        (and the same in shift mode)
  FAIL  slack        39 of 40 items passed
        fail pending/*: nothing fails under the pending row dcmp_top:slack: remove the row
  PASS  gatesim (24 of 24), drc (main rules), lvs, routing, ir, power,
        clocks, antenna, crossings, equiv, rtl, mutants, bench, coverage
        and the rest
  SIGNOFF FAIL dcmp_top (not signed off): 28 passed; failed: slack; open: electrical

Setup passes in both modes at every corner: +0.094 ns at the slow corner
(u_history.g_engine[0].g_head[1].write_register[84] to
u_history.g_bank[5].u_arbiter.request_data[37]), +1.820 ns at the typical
and +2.538 ns at the fast corner. The slack check failed only on the
pending row of the earlier setup miss, taken out after this run. Hold
+0.078, +0.093 and +0.064 ns (slow, typical, fast); IR drop 0.092% VSS and
0.076% VDD; power 230.6 mW; cell area 1,497,920 um2 (75,652 placed cells,
64.5% of the core); 10.37 m of wire and 558,561 vias; clock slew at
register pins 107 ps at most, port skew 0.275 ns.

The same command again after the pending row was taken out (repository
at commit e4f7def, 37 minutes), on the same layout:

::

  OPEN  electrical   17 of 19 items passed   (the same 4 pins)
  PASS  slack        39 of 39 items passed
  SIGNOFF OPEN dcmp_top (not signed off): 29 passed; open: electrical

with the same figures to the last digit; runs/signoff.csv holds them.

Own checks on the first run's parasitics (scratch runner, the commands of
``make checks`` with this run's folders):

- scan shift PASS (11 chains, 5,596 shift cycles), TopMetal2 spacing
  PASS, stage margins PASS, floorplan report PASS (SRAM leads over all of
  each macro's registers, channels 37.80 to 39.84 um, keep-out);
- flat timing FAIL at the slow corner in func mode: -0.074 ns inside the
  top (top-eco-4: -0.214 ns); across the engine boundary +0.604 ns of
  setup; hold +0.030 ns (slow) and +0.020 ns (fast); the other three runs
  pass;
- clock slew FAIL at the slow corner in both modes on one SRAM port:
  reorder bank 0 port B leads its registers by 1.008 ns (at most 1.0);
  the other ports lead by 0.805 to 0.988 ns (top-eco-4: five ports under
  0.8 ns); SRAM clock slew 0.040 ns at most; the typical and fast corners
  pass;
- layer-RC correlation FAIL: over the 2,000 worst setup paths, mean
  error -4.29% (4.88% absolute) at placement and -2.69% (3.63%) at global
  route, 362 and 75 paths over 10%, worst -14.00% and -11.47%
  (top-eco-4: 4.79% and 3.37% absolute).

4. Diagnosis
============

a. From one input, the margin of 0.3 ns planned +0.300 ns and ended at
   -0.123 ns; the margin of 0.6 ns planned +0.408 ns (9 endpoints left
   under the margin) and ended at +0.094 ns. Both lost 0.31 to 0.42 ns to
   the detailed routing of every net again, as in top-eco-5; the larger
   margin sized 280 cells up where the smaller sized 57.
b. SRAM leads: taking out trunk pad buffers raised history bank 7 from
   0.763 to 0.874 ns and reorder bank 3 port B from 0.754 to 0.862 ns (by
   scripts/clock_slew.tcl); reorder bank 0 port B went from under 1.0 ns
   to 1.008 ns, since its port A bound the trim.
c. The four slew pins of top-eco-6b are engine inputs on history response
   nets (hrsp_data[82] and the like). The stage's slew repair never
   reached them: it looked up the timer's net and cell names in the
   database, which keeps the brackets of bus bits and generate blocks
   escaped, so every net and driver with a bracket in its name was
   skipped. Commit 5dc113c looks up both forms.

5. A seventh round (top-eco-7)
==============================

The stage of commit 5dc113c (names with brackets found; margin 0.6 ns) on
top-eco-6b, run by hand like the sixth rounds into a folder since moved to
build/dcmp_top/eco/round7. Its session read top-eco-6b as sign-off did
(+0.094 ns) and found far more to repair:

::

  [INFO FLW-0951] ECO repeats 4 nets over 1800 um with 6 repeaters; ...
  [INFO FLW-0956] ECO makes 7 buffer strings of 4 or more into single nets, removing 71 buffers.
  [INFO FLW-0952] ECO delays 0 clock leaves with 0 buffers.
  [INFO FLW-0955] ECO moves 1 SRAM clocks, adding 0 buffers and removing 1.
  [INFO FLW-0938] ECO upsizes 25 drivers for slew and capacitance; 147 pins still over 0.6 ns.
  [INFO FLW-0937] ECO buffers 54 nets that still miss the slew limit beside their drivers.
      final | ... | Resized 230 | ... | WNS 0.202 | ... | 44 under the margin
  [INFO RSZ-0032] Inserted 5 hold buffers.
  [INFO FLW-0940] ECO reroutes 722 nets.

Detailed routing 50 minutes for its first pass and one antenna round, no
violation left; fill, report and GDS 15 minutes. Neither a sign-off run
nor the own checks were run on it. Instead the stage's session was run
on it as a trial (``ECO_ROUTE=none``),
whose before figures have been within a picosecond of sign-off's in every
round so far:

::

  [INFO FLW-0945] ECO before slow: setup -0.449 ns, hold 0.090 ns
  [INFO FLW-0945] ECO before fast: setup 2.549 ns, hold 0.070 ns

and no pin over the slew limit at the slow corner. So the slew misses
are gone with the names fix, but this round lost 0.65 ns of setup against its
plan. A scratch STA session on its worst path (write_head_valid of engine
2's first write head to request_address[0] of history bank 0, -0.65 ns in
that session) shows why: the net's first repeaters stand in a string of
four size-16 buffers a few micrometres apart (eco_repeater_1_1,
eco_repeater_0_1_r3, _r4 and _r5, each driving 0.019 to 0.020 pF in 0.10
to 0.12 ns), followed by the long wire (0.358 pF) that they were to
repeat, and another such string at its far end. The names show one of
them added per round (eco_repeater_0_1_r3 in top-eco-5, _r4 in
top-eco-6b, _r5 in this round), each next to the one before it: the first
string stands at (398, 1331 to 1342) um, in the west channel at the corner
between u_engine0 and u_engine2, the second at (1758 to 1779, 488 to 495)
um, below the corner between u_engine2 and u_engine3. The stage places a
repeater at its point along the routed wire and then legalizes the new
cells with every other cell locked; the legalization moved new cells by up
to 745 um in this round (747 um in top-eco-5). The likely cause is that
a repeater whose point lies in a full channel lands on the nearest free
sites, where the last round's already stands; this was not traced repeater
by repeater. A check that skips repeaters whose points lie over a macro
was tried on top-eco-6b (``ECO_ROUTE=none``) and found none there, so it
was not kept. Commit 3dfb3f1 legalizes the new repeaters at once and
takes out again each one that the legalizer moved over 250 um from its
point: its trial on top-eco-6b takes out 4 of 8 repeaters (moved up to
743 um) and plans +0.424 ns of setup, where the stage of commit 5dc113c
planned +0.202 ns. That round has not been routed, and the strings that
the earlier rounds left stand in top-eco-6b.

top-eco-6b stays the top's result.
