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

This record was written while the second ECO round was running. Rounds 2
to 4, the patch, the top's sign-off and the project's checks are still to
come.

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
passes when the run was stopped. A round that has not ended keeps
no key, so the next `make signoff` in the same folder starts again from
round 2.
