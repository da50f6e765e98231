==============
top-route-13
==============

1. Run
======

The top of the repaired RTL with engine-route-8 (commit daa3c72) and its
views inside, at commit 65f3e8f: the far-strip gates where global
placement puts them (top-place-12 is the trial that moved them), and
the rebuffer cells in series within 100 um of their driving buffer taken
out before the repair after the tree. ``make eco-dcmp_top`` in a clone
whose engine stages were built, top on 8 threads. The run was stopped
in global routing, at its 14th extra iteration for overflow, once the
result of the tree was read (section 3). Its placement is the placement
of top-route-14, which kept that stage.

2. Stages
=========

===================================  ====================  ====================
Figure                               top-route-12          top-route-13
===================================  ====================  ====================
engine inside                        engine-route-7        engine-route-8
synthesized cells (own logic)        41,794                41,794
placement's setup repair, start      -3.518 ns, 777        -2.826 ns, 767
placement's setup repair, end        -0.658 ns, 71         -0.711 ns, 136
rebuffer cells taken out at the tree .                     13
tree's repair, end (its own count)   -1.445 ns, 317        -0.594 ns, 203
rebuffer cells in series after it    .                     23
hold buffers                         326                   303
===================================  ====================  ====================

The placement's repair ends on u_dispatch.taken_bytes[2], the register of
the committed byte count, as in top-route-12. The clock balance took 323
pad buffers to a target of 3.782 ns, and the SRAM clocks lead their
registers by 0.819 to 0.950 ns in the flow's estimate.

3. The repair after the tree
============================

A session of its own on the tree's database (slow corner, propagated
clocks, placement parasitics) read -1.306 ns and TNS -48.9 ns, where the
repair had counted -0.594 ns at its end. The worst path runs from engine
0's far write head register (u_history.g_engine[0].g_head[1].write_register[84])
to the write grant of bank 4's arbiter; it carries a string of 20
size-1 rebuffer cells, all within 25 um of each other beside the arbiter,
2.7 ns in all. They are not in the placed database, so the repairs after
the tree built them.

In the same session, with the 23 rebuffer cells in series taken out, the
database read -0.710 ns. The repair was then run again from that point in
two sessions side by side:

===================================  ====================  ====================
Figure                               every move            no buffering move
===================================  ====================  ====================
repair's end, its own count          -0.579 ns, 146        -0.048 ns, 3
after legalization                   -0.592 ns             -0.083 ns
TNS after legalization               -33.6 ns              -0.22 ns
rebuffer cells in series left        4                     0
===================================  ====================  ====================

The repair after the tree runs without its buffering move from commit
a1b1d36 on. The placement's repair still runs with it; its strings are
the ones taken out before the repair after the tree.

4. Not run
==========

Global routing to its end, detailed routing, the ECO rounds, the patch,
the top's sign-off and every project check of the routed top.
