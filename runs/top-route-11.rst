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

This record was written while the ECO rounds were running. The rounds,
the patch, both sign-off runs and the project's checks are still to come.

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
