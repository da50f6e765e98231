==============
top-route-11
==============

1. Run
======

``make signoff`` in a fresh clone with an empty build folder, at commit
b1f8afd: the engine of engine-route-5 (size-4 port buffers) and the top
with its own layer-RC table (flow/dcmp_top/layer_rc.tsv, fitted on
top-patch-4) and the constraints' view clause of commit 8e6f244. The
engine's stages were those built for engine-route-5 in the same folder, so
the make went on from the engine's views to the top. The top's stages ran
on 8 threads and its routing on 14, beside the engine's sign-off runs.

The first ECO round ended in that run. The run was stopped during round
2 and started again in the same clone and build folder with `make
eco-dcmp_top` after a pull to commit 33e8f4f, which changes documents and
run records only: round 1 was kept, rounds 2 to 4 and the patch ran on 14
threads. The patch's held routing stopped on 1 violation (section 5); the
patch of commit 3cc2d02 was run again with `make eco-dcmp_top`, which kept
the four rounds. The top's sign-off then ran with `--record`, beside the
strict antenna, TopMetal2 and scan checks; the engine's sign-off of
engine-route-5 in the same build folder stood for the engine. The other
own checks of the top followed, then ``make handoff`` (section 8).

2. Stages
=========

The table compares the top's stages with those of top-route-10, the same
flow with the engine's layer-RC table.

==================================  ====================  ====================
Figure                              top-route-10          top-route-11
==================================  ====================  ====================
placement's setup repair, end       +0.017 ns, 0          -0.251 ns, 7
global route overflow               0                     0
global route wire length            11.83 m               12.01 m
repair after global route, end      +0.002 ns             -0.115 ns, 1
detailed routing violations         0                     0
vias                                .                     578,688
flow's final report, setup          -0.35 ns              -1.03 ns
flow's final report, slew pins      61                    63
==================================  ====================  ====================

The repairs of placement and global route now end short of zero. The top's
own table gives its long wires about 15% more capacitance than the
engine's table did, so the repairs see slower paths than before. That was
the table's aim, since sign-off saw those paths slower too.

The flow's final report reads -1.03 ns on a path of the reset port's
maximum-delay exception, from rst_core_n through the core reset's buffer
tree to a history return register. One net of that tree, from
load_slew55526 in the south channel at (2560, 435) um to
detour_east_north_338 at (3312, 2355) um, is 2.7 mm long with no repeater:
1.07 pF at global route and 3.81 ns of slew against the limit of 0.75 ns.
The repair after global routing built the tree by fanout and left that
long net. Long nets of this kind are what the ECO rounds' repeaters are
for (top-route-10's final report had 61 slew pins, which the rounds and
the patch cleared).

The stages took 2 h 40 min: global placement 38 min, global route 33 min
and detailed routing 55 min.

3. First ECO round
==================

The ECO stage reads the routed top with sign-off's extraction, scaled for
each corner. The table gives the figures at the start of each round, that
is after the round before, against top-route-10's.

==================  ==============================  ==============================
Start of            top-route-10 (slow / fast)      top-route-11 (slow / fast)
==================  ==============================  ==============================
round 1             setup -0.841, hold -0.029 ns    setup -1.240, hold -0.003 ns
round 2             setup -0.288, hold -0.028 ns    setup -0.051, hold +0.003 ns
round 3             setup +0.088, hold +0.069 ns    setup -0.005, hold +0.067 ns
round 4             setup +0.030, hold +0.078 ns    setup +0.015, hold +0.078 ns
==================  ==============================  ==============================

Round 1 chained 9 clock nets, put 135 repeaters on 116 nets over 1.8 mm (it
took out 59 of 194 that the legalizer had moved over 250 um), made 169
buffer strings into single nets (2,649 buffers out), delayed 13 clock
leaves, moved 7 SRAM clocks, upsized 94 drivers, buffered 33 nets and
added 199 antenna diodes at the engine boundary. Its detailed routing of
2,244 rerouted nets took 36 minutes and left 2 Metal4 shorts between
net47696 and VSS at (2076.4, 201.9) um, at the edge of a history bank in
the south strip.

After round 1, 23 pins are over the repair's slew target of 0.6 ns and none
over the limit of 0.75 ns (worst 0.74 ns at scan_out[1]). After
top-route-10's round 2, slew misses of up to 1.24 ns were still left.

Round 2 started from -0.051 ns, put 18 repeaters on 34 long nets (it took
out 40 of 58 that the legalizer had moved) and rerouted 680 nets. Its
detailed routing ended its passes with 8 shorts against VDD on two nets,
net47696 (round 1's) and net42410, and was in the antenna repair's routing
passes when the first run was stopped. A round that has not ended keeps
no key, so the run started again from round 2.

4. Rounds 2 to 4
================

The second run did round 2 again from round 1's result, then rounds 3 and
4, about 55 minutes each. The fast corner's setup stayed above +2.5 ns.

=====================================  ==========  ==========  ==========
Round                                  2           3           4
=====================================  ==========  ==========  ==========
repeaters kept on nets over 1,800 um   18 on 34    4 on 22     2 on 21
repeaters taken out (legalizer moved)  40 of 58    38 of 42    38 of 40
buffer strings made single nets        7 (75)      4 (57)      1 (23)
clock nets chained                     0           0           1 (2)
SRAM clocks moved                      1           1           0
drivers upsized                        31          9           9
nets buffered beside their drivers     12          7           7
nets rerouted                          680         363         257
detailed routing, violations left      12          12          4
vias                                   571,590     570,207     569,661
=====================================  ==========  ==========  ==========

Every violation that the rounds' routing left is a Metal4 short on one of
the two nets net42410 and net47696 against the VDD or VSS pins of a history
bank's macro, at y = 201.9 to 202.7 um, the macro's top edge in the south
strip. top-route-10's rounds left the same kind on one net (net39109).

As in every earlier build, the rounds' evenly spaced repeater points fall
over the engines, where the legalizer moves them up to 844 um, and the
rounds take most of them out again.

5. Patch
========

The patch read round 4's result. Its pick found 12 nets with a pin over
the slew limit, each 1,747 to 2,394 um long, and one SRAM clock pin out of
the band, port B of reorder bank 1, which leads by 1.007 ns in func mode.
The top's patch pin list is empty by default, so the pin was not patched.
The patch routed net42410 and net47696 again, put a size-8 buffer on each
of the 12 nets (3 on their route, 9 at a corner of their pins' box near
(3170, 510) um, south-east of the engine cluster) and a diode beside the
gates of 26 nets.

The first patch, of commit 33e8f4f, moved 28 of its new cells clear of the
held wires; one diode, eco_patch_diode_15, found no clear site within its
reach of 8 um, so the held routing released net71450, the net over it.
Routed again, net71450 met the held net52923 at the D and SCE pins of one
flip-flop (u_history.g_engine[3].u_fetch_queue.g_entry[6].value[8]), and
the held routing stayed at 1 Metal2 spacing violation from its 4th pass to
its 64th (30 minutes), so the stage stopped:

::

  [INFO FLW-0970] ECO patch: 28 new cells moved clear of the held wires; 1 found no clear site and stay: eco_patch_diode_15
  ECO held route: 75548 nets held with 1234260 boxes, 114348 patches in the DEF; 2 nets released (18 s)
  ECO HELD ROUTE FAIL: router violations left (.../eco/patch/reports/7_held_route_drc.rpt)
  violation type: Metal Spacing
      srcs: net:net52923 net:net71450
      bbox = (3191.7200, 523.6400) - (3191.9000, 523.6750) on Layer Metal2

Commit 3cc2d02 gives a diode a reach of 20 um. The second patch moved all
29 cells that needed it (eco_patch_diode_15 by 13.38 um), released no net,
and routed the 26 touched nets to 0 violations in 4 passes (414 s):

::

  [INFO FLW-0970] ECO patch: 29 new cells moved clear of the held wires; 0 found no clear site and stay:
  ECO held route: 75550 nets held with 1234336 boxes, 114348 patches in the DEF; 0 nets released (30 s)
  ECO held route: routing 26 nets
  [INFO DRT-0199]   Number of violations = 1370.
  [INFO DRT-0199]   Number of violations = 154.
  [INFO DRT-0199]   Number of violations = 79.
  [INFO DRT-0199]   Number of violations = 0.
  ECO held route: 26 nets routed and written (414 s)

The flow's final report on the patched top (its own extraction, one
corner) reads +0.314 ns setup, +0.014 ns hold and no slew or capacitance
pin over its limit; 78,838 cells besides 960,983 fill cells, 3,899 of them
antenna diodes. This result is top-patch-5 below.

6. Top sign-off
===============

``signoff run signoff/dcmp_top.toml -j 4 --record`` in the clone at
commit 3cc2d02, after the engine's sign-off of engine-route-5 had ended in
the same build folder: SIGNOFF PASS, 29 checks passed (lock, frozen,
rebuilt, faults and record not applicable; record because the run wrote
the figures). The top's setup moved by +0.19 ns from top-patch-4's row,
more than the record check's 2% of the period (0.17 ns), so the rows had
to be renewed; the run with ``--record`` did that in one pass, and
runs/signoff.csv is its file.

=========================  ====================  ====================
Figure                     top-patch-4           top-route-11
=========================  ====================  ====================
setup, slow / typ / fast   +0.100 / +1.876 /     +0.289 / +1.834 /
                           +2.568 ns             +2.530 ns
hold, slow / typ / fast    +0.121 / +0.109 /     +0.092 / +0.112 /
                           +0.071 ns             +0.075 ns
DRC (kit's main rules)     0                     0
LVS                        clean                 clean
router violations          0                     0
wire length, vias          10.45 m, 560,097      10.46 m, 569,993
IR drop, VSS / VDD         0.111%                0.103% / 0.068%
power, workload (typ)      230.1 mW              230.6 mW
cell area                  1.495 mm2             1.532 mm2
timed / excepted           51,999 / 4,906        51,990 / 4,888
endpoints
gate-level simulation      24 of 24              24 of 24
mutants, all / control     26 of 30, 17 of 20    26 of 30, 17 of 20
clock slew, worst          .                     98 ps (at most 150)
=========================  ====================  ====================

The worst setup path at the slow corner runs from a history write head
register (u_history.g_engine[0].g_head[1].write_register[84]) to bank 4's
request address; the worst hold path at the fast corner ends in the
reorder stage of engine 0. Timed endpoints moved from 51,999 to 51,990
and excepted endpoints from 4,906 to 4,888, with the same 10,820
flip-flops; as for top-patch-4, the cause was not traced. Density was not
checked, and the top has no metal fill.

Sign-off's excerpt:

::

  PASS  slack        39 of 39 items passed, 1033 s
  PASS  lvs          12 of 12 items passed, 1714 s
  PASS  gatesim      24 of 24 items passed, 2152 s
  PASS  ir           2 of 2 items passed, 2271 s
  PASS  drc          3 of 3 items passed, 2514 s
  PASS  routing      6 of 6 items passed, 2803 s
  PASS  mutants      2 of 2 items passed, 3188 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dcmp_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

7. Own checks
=============

Run in the clone on the final layouts, with sign-off's extraction, the
engine's checks being those of engine-route-5:

- Strict antenna (scripts/antenna_strict.py): PASS, 14 gate shapes over
  the deck's limit of 200, worst 206.4, none over 220.
- TopMetal2 spacing: PASS, 108 lines, each wider than 5.0 um.
- Scan shift, both levels: PASS; the engine's 2 chains (3,652 scan
  flip-flops) and the top's 11 chains (10,784 scan flip-flops, with the
  engines' chains as blocks).
- Reset-X: PASS, no control output X or Z in 200 cycles after reset.
- Flat timing, func and shift, slow and fast: PASS. func: setup +0.252 ns
  (slow, inside an engine) and +2.530 ns (fast), hold +0.092 and
  +0.044 ns; the worst setup path across an engine boundary has
  +1.265 ns (engine 3's history request to its write head).
- Stage margins: PASS at placement (2.40 ns), after the tree (0.85 ns)
  and at global route (0.90 ns), on 25,989 endpoints.
- Clock slew (scripts/clock_slew.tcl): FAIL. The engine passes at the
  slow corner in func mode; the top fails there on port B of reorder
  bank 1, which leads its registers by 1.007 ns against 0.8 to 1.0 ns.
  The script stops at the first failing corner, so the other corners and
  modes were not run.
- Floorplan and clock report (scripts/clock_floorplan_report.tcl): FAIL
  on the same macro, both ports at 1.006 ns over the mean of its 86
  registers. Every other SRAM clock pin of the top is within 0.881 to
  0.989 ns, the channels are 37.80 and 39.84 um and the keep-out is
  clear.
- Layer RC: FAIL (below).

The clock checks' miss: the patch's pick had found this pin (section 5),
but the top's patch pin list is empty by default, as set after
top-route-10, whose rounds left every lead in the band. Setting
``ECO_PATCH_PINS_dcmp_top = auto`` would have the patch put a lead buffer
on it; that changes the patch, and the patch and the top's sign-off have
not been run again with it.

- Layer RC (scripts/rc_correlation.py, the 2,000 worst setup paths of
  the final layout against the databases of placement and global route):
  FAIL. The mean absolute error is 1.88% at placement and 2.21% at global
  route, within the 3% (top-patch-4 with the same table, in sample: 2.84%
  and 3.03%). 9 and 39 paths are over 10%: at placement all from
  egress_tready (worst +12.77%); at global route 12 from egress_tready,
  15 from u_dispatch.read_bytes and 12 from u_dispatch.taken_flow, which
  the global route's database times up to 2.2 ns slower than sign-off
  (worst +34.97%, read_bytes[4] to update_head[9], 5.780 ns at sign-off
  and 7.801 ns estimated). None of the ECO rounds' logs names these
  nets; the cause was not traced.

::

  Estimate             mean  mean abs    worst  over 10%  slack mean  slack worst
  placement          -0.08%     1.88%  +12.77%         9     +0.015      -0.493
  global_routing     +1.06%     2.21%  +34.97%        39     -0.016      -2.449

8. Hand-off views
=================

``make handoff`` ran in the clone after the top's sign-off, the first run
of the target end to end. It wrote the top's GDS, netlist and abstract
LEF, a Liberty view and sign-off's SPEF for each corner, the flat
constraints of both modes at each corner, and the MANIFEST of their
SHA-256 sums. The MANIFEST's first line named no commit: the recipe asked
git for it inside build/handoff, and build/ in the clone is a link to a
folder outside the checkout, so git found no repository and the recipe
went on. Commit 329f7a7 reads the commit in the checkout first.

Run again at commit 329f7a7 in the same clone, the target wrote a MANIFEST
headed "commit 329f7a7", with the same SHA-256 sum for each of the 15
views as the first run. The abstract LEF is 4,436.64 by 2,710.26 um with
193 pins; none of its 14 obstruction rectangles reaches into the
542.40 um keep-out at the north-east corner.

9. Trial: the patch with its SRAM clock pin
===========================================

A trial, outside the signed-off build: the patch alone (``make
eco-patch-dcmp_top ECO_PATCH_PINS=auto``, on 8 threads instead of 14) on a
copy of top-route-11's round 4, in a clone at commit c1b0bc2. The pick
named the same 12 nets and the pin of reorder bank 1. The patch put the
same 12 buffers and a size-1 buffer on the bank's clock tap net
(eco_patch_1272128, moved 3.84 um clear of the held wires), released no
net, and routed 28 nets to 0 violations in 4 passes (445 s).

scripts/clock_slew.tcl on the trial's result, at the slow corner in func
mode, read with the flow's own extraction (6_final.spef, not sign-off's
scaled one): CLOCK SLEW PASS. Reorder bank 1 now leads by 0.942 ns (port
A) and 0.873 ns (port B), every reorder port by 0.872 to 0.976 ns, with
an SRAM clock slew of 0.088 ns at most:

::

  u_reorder.g_bank[1].u_bank.u_macro/A_CLK                2.758    3.700    42        -     0    0.942
  u_reorder.g_bank[1].u_bank.u_macro/B_CLK                2.872    3.753    10    3.742    32    0.873
  CLOCK SLEW PASS: func slow

The trial's final report (flow's extraction, one corner) reads +0.314 ns
setup and +0.014 ns hold, as for the signed-off patch, and its GDS was
written. The other corners and modes of the clock check, the floorplan
report and the whole sign-off were not run on the trial. Setting ``ECO_PATCH_PINS_dcmp_top =
auto`` changes the patch stage's key, so `make signoff` would redo the
patch and the top would need its sign-off again; that is left for the
next run.
