=============
top-patch-4
=============

1. Run
======

The patch stage of commit 5eb5ac8 on round 4 of top-route-10, in the
same clone and build folder (``make eco-patch-dcmp_top``, which runs the
patch alone on the rounds as they stand, on 14 threads). The rounds are
top-route-10's, made by the ECO stage of commit 9c4beaa. Since then the
rounds' scripts (eco.tcl, eco_wires.tcl), their settings and their recipe
have not changed; environment.mk differs only in the patch's recipe, and
flow.mk in the keys and the patch. A build from an empty folder at
5eb5ac8 would run the same rounds again; that has not been run.

Then the top's whole sign-off, `signoff run signoff/dcmp_top.toml -j 8
--record`, after the engine's finished run in the same build folder, and
the project's own checks (section 6).

2. The misses
=============

top-route-10's round 4 left 8 pins over the slew limit of 0.75 ns at the
slow corner (runs/top-route-10.rst, section 8). Each is the only load of
its net, a size-8 buffer (two of size 4) driven by a size-8 buffer (one
of size 16), and each net joins two sides of the engine cluster, which
has no rows:

========  ==========================  ==========================  =============
Net       Driver, at (um)             Load, at (um)               Sides
========  ==========================  ==========================  =============
net63134  wire63135 (3167.0, 1258.7)  wire64675 (2177.3, 502.7)   east to south
net56445  wire56446 (3166.6, 1300.3)  wire64563 (2243.0, 502.7)   east to south
net60238  wire60239 (3164.2, 1319.2)  wire64676 (2063.0, 502.7)   east to south
net60236  wire60237 (3166.1, 1338.1)  wire64677 (2287.2, 502.7)   east to south
net64452  wire64453 (1790.4, 502.7)   wire56447 (3161.3, 1247.4)  south to east
net64371  wire64372 (1798.6, 499.0)   wire60098 (3165.6, 1285.2)  south to east
net64747  wire64748 (1713.1, 502.7)   place47309 (392.6, 1277.6)  south to west
net64117  wire64118 (1834.1, 2192.4)  wire49814 (3166.6, 1383.5)  north to east
========  ==========================  ==========================  =============

The router took each across an engine (2.2 to 2.9 mm of wire). Each pair
of pins has a corner of its box in the rows: (3167, 503) east of the
cluster's south-east corner, (393, 503) at its south-west corner and
(3167, 2192) at its north-east corner; the other corner of each box lies
on an engine.

3. The patch
============

eco_patch_pick.tcl picked the 8 nets from the last round (auto, now the
top's setting). Each got a size-8 buffer at the corner of its pins' box
that lies off the engines, with both legs clear of macros (sampled every
10 um) and room in the rows within 100 um (eco_patch.tcl,
``patch_corner_point``), 0.43 to 0.65 of the way from its driver. The
patch also routes again net39109, which the last round's routing left in
4 to 6 shorts, and puts 17 diodes beside the gates of the touched nets.

The held routing routes the touched nets alone, every other wire being a
fixed shape. A held wire that runs over a new cell's pin leaves the pin
no access. The trials on this round, all but the first with the corner
buffers:

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - New cells against held wires
     - Released nets
     - Held routing, violations by pass
   * - nothing done (commit 9d3076f, with its buffers on the routes)
     - 0
     - 2 from the 1st pass to the 57th; its report names 2 Metal2 shorts between net64747 and the held net64260 over a new diode beside place47309
   * - each held net with a Metal1 or Metal2 wire within 1 um of a new cell released
     - 54
     - 1,201, 170, 111, 14, then 5 from the 5th pass to the 8th (stopped); Metal2 spacing between released and held nets
   * - released only over a new cell's outline (Metal1, 0.2 um) or signal pin (Metal2 and vias, 0.3 um)
     - 28
     - 1,010, 132, 89, 8, 8, 3 (a run of 6 passes)
   * - the same, without the diodes
     - 21
     - 903, 108, 71, 8, 8 (stopped)
   * - each blocked new cell moved to the nearest clear site within 40 um (diodes 8 um)
     - 8
     - 802, 71, 36, then 1 from the 4th pass to the 9th (stopped); 2 buffers found no clear site
   * - the same within 100 um
     - 0
     - 790, 49, 35, 0 (the result)

A released net is routed again whole, and its pins meet held wires that
were laid round its old access; the violations were all between a
released and a held net. Moving the new cells instead needs no release:
of the 14 moved cells, 8 are the buffers (24 to 88 um, as far as the
nearest site with no held wire over its pins) and 6 are diodes (1.4 to
10.9 um). The patch's log, in the clone:

::

  [INFO FLW-0970] ECO patch: 14 new cells moved clear of the held wires; 0 found no clear site and stay:
  ECO held route: 25 cells named as changed (.../eco/patch/results/7_patch_cells.txt)
  ECO held route: 73406 nets held with 1216322 boxes, 110890 patches in the DEF; 0 nets released (22 s)
  ECO held route: routing 17 nets
  [INFO DRT-0199]   Number of violations = 790.
  [INFO DRT-0199]   Number of violations = 49.
  [INFO DRT-0199]   Number of violations = 35.
  [INFO DRT-0199]   Number of violations = 0.
  ECO held route: 17 nets routed and written (328 s)
  ECO held merge: 17 routed nets and 0 held nets written back; the rest is the held database's

The held routing's antenna check found no violation. A pick run on the
patched result in a scratch folder (the same patch on 4 threads, commit
5eb5ac8's scripts) found no net over its slew or capacitance limit and
no SRAM clock pin outside the band:

::

  [INFO FLW-0981] ECO patch pick: 0 nets and 0 SRAM clock pins.

The held routing's new input, a list of changed cells, was seen to stop
the session on a name that is not in the design:

::

  ECO HELD ROUTE FAIL: changed cell no_such_cell is not in the held DEF

4. Sign-off
===========

The whole sign-off at commit 2888d64 (the pending row dcmp_top:electrical
taken out), in the clone, after the engine's finished run:

::

  PASS  gatesim      24 of 24 items passed, 558 s
  PASS  electrical   19 of 19 items passed, 791 s
  PASS  slack        39 of 39 items passed, 796 s
  PASS  ir           2 of 2 items passed, 1684 s
  PASS  routing      6 of 6 items passed, 1896 s
  PASS  lvs          12 of 12 items passed, 2265 s
  PASS  drc          3 of 3 items passed, 2820 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dcmp_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The clone has no lock folder beside it, so lock was not applicable there;
`signoff run signoff/dcmp_top.toml --only lock` passes in the repository
(2 of 2 items). Figures (func mode; shift mode's hold is the same to
0.1 ps):

======================  ==========  ==========  ==========
Figure                  slow        typical     fast
======================  ==========  ==========  ==========
setup slack (ns)        +0.100      +1.876      +2.568
hold slack (ns)         +0.121      +0.109      +0.071
======================  ==========  ==========  ==========

DRC 0 (the kit's main rules; extra rules and density not run), LVS
clean, router 0 violations, IR drop 0.111% (1.34 mV), power 230.1 mW at
the typical corner on the workload, 75,195 placed cells, 10.45 m of wire
and 560,097 vias, coverage 100% of lines and branches, mutants 26 of 30
and 17 of 20.

5. The record
=============

The first sign-off run on this layout ran with ``--record``, since the
layout differs from top-patch-3, whose figures runs/signoff.csv held. It
wrote this layout's figures there and ended in SIGNOFF FAIL on one item:
electrical found nothing under the pending row dcmp_top:electrical and
asked for the row to go. Its figures against top-patch-3's record:

===========================  ===========  ===========
Figure                       top-patch-3  top-patch-4
===========================  ===========  ===========
setup slack, slow (ns)       +0.093       +0.100
hold slack, fast (ns)        +0.064       +0.071
power, typical (mW)          230.6        230.1
wire length (m)              10.37        10.45
cell area (um2)              1,497,970    1,495,000
timed endpoints              52,015       51,999
excepted endpoints           4,938        4,906
===========================  ===========  ===========

Both final netlists have the same 10,820 flip-flops and 187 clock gates;
the cause of the 16 fewer endpoints was not traced (run record
top-route-10, section 10). The row was taken out (commit 2888d64) and the
whole sign-off run again, without ``--record``, against the new record
(section 4).

6. The project's own checks
===========================

Run in the clone on this layout, with the engine's sign-off run and the
first top sign-off run's parasitics (`make` targets of commit 2888d64):

- check-antenna (scripts/antenna_strict.py): ANTENNA STRICT PASS, 10 gate
  shapes over the deck's limit of 200, worst 215.1, none over 220.
- check-tm2: PASS, 108 TopMetal2 lines, all wider than 5 um.
- check-scan: SCAN SHIFT PASS, engine 2 chains (2,082 shift cycles), top
  11 chains (5,596 shift cycles).
- reset-x: no control output of dcmp_top is X or Z in 200 cycles after
  reset.
- check-flat: FLAT TIMING PASS in both modes at the slow and fast
  corners; func mode setup +0.100 ns (slow) and +2.568 ns (fast), hold
  +0.121 and +0.047 ns; the worst setup path across an engine boundary
  has +0.835 ns (slow), from u_engine3's history request row register to
  the history block's fetch register.
- check-slew: CLOCK SLEW PASS at every corner in both modes; the SDC sets
  no clock-path slew limit, so the SRAM clock pins are held to 0.2 ns
  (0.040 ns at most at the slow corner); SRAM ports lead their registers
  by 0.851 to 0.990 ns at the slow corner.
- check-clock-dcmp_top: PASS; clk_core insertion 3.618 to 5.192 ns over
  10,698 register clock pins (skew 1.574 ns), clk_egress 1.143 to
  1.195 ns; channels 37.80 and 39.84 um;
  nearest cell to the keep-out 0.35 um, nearest strap 0.57 um.
- check-margins-dcmp_top: PASS; every endpoint that met a stage's margin
  passes at sign-off (placement 2.40 ns, tree 0.85 ns, global route
  0.90 ns).
- check-rc-dcmp_engine: FAIL as before (16 and 17 paths over 10%, worst
  +22.97% and -19.49%; pending row layer_rc).
- check-rc-dcmp_top: FAIL (pending row layer_rc), worst 2,000 paths:
  mean -5.49% (5.87% absolute) at placement and -3.38% (3.95%) at global
  route, 262 and 21 paths over 10%, worst -17.92% and -12.78%; the worst
  path, u_dispatch.pending[0] to u_dispatch.taken_bytes[11], reads
  6.121 ns at sign-off against 5.024 ns placed (top-patch-3: 4.87% and
  3.18% absolute).
- The engine's check-margins and check-clock: PASS.
