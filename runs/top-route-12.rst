==============
top-route-12
==============

1. Run
======

The first top of the repaired RTL: the dispatcher's engine choice by input
FIFO fill and the history crossbar's second far write register, with the
engine of engine-route-7 (commit 1c70ac5) and its views as the abstract
stage of commit 8019c52 writes them, one session per corner on that
corner's scaled extraction. ``make eco-dcmp_top`` in a fresh clone with an
empty build folder, the top's stages on 8 threads. The run was stopped
during global routing, before detailed routing, because the tree's repair
ended 1.4 ns short and the layout could not be signed off before the
session's end. Its engine is not the engine of the present flow
(engine-route-8).

2. Stages
=========

The table compares the stages with top-route-11, the RTL before the
repairs with engine views that had no wire parasitics.

===================================  ====================  ====================
Figure                               top-route-11          top-route-12
===================================  ====================  ====================
synthesized cells (own logic)        40,109                41,794
flip-flops                           10,820                11,176
engine view, hreq_valid clock to Q   1.651 ns              2.710 ns (slow)
engine insertion in the view         1.202 ns              1.498 ns (slow)
placement's setup repair, start      .                     -3.518 ns, 777
placement's setup repair, end        -0.251 ns, 7          -0.658 ns, 71
tree's repair, end                   near 0                -1.445 ns, 317
===================================  ====================  ====================

The placement's repair ends on u_dispatch.taken_bytes[10], the register of
the committed byte count that the engine choice reads, and at the tree on
the history banks' arbiters of the south strip. The worst path after the
tree, from a placement estimate with propagated clocks, runs from engine
0's far write head register (u_history.g_engine[0].g_head[1].write_register[84],
in the west column) to the write_last register of bank 5's arbiter::

  0.957   5.669 v _33408_/Y (sg13g2_inv_16)            0.96 pF of wire before it
  ...     9.682 ^ rebuffer77062/X (sg13g2_buf_1)      first of 24 buf_1 in a row
  ...    12.830 ^ rebuffer77040/X (sg13g2_buf_1)
         -1.559   slack (VIOLATED)

Of its 9.1 ns, 3.1 ns is a string of 24 size-1 rebuffer cells that the
tree's repair left on the arbiter's write-turn logic, and 1.3 ns the one
net that carries the far head's valid bit across the south strip to its
four banks. 43 endpoints were over zero in that estimate, all but the
dispatch register in the south banks' arbiters (request address, data
and mask) and engine 0's far fetch head. Against top-route-11, each of
these paths also carries the engine views' longer clock-to-output.

Global routing had run 19 of its 30 extra iterations for overflow, in 40
minutes, when the run was stopped, so its overflow was not reported.

3. Not run
==========

Detailed routing, the ECO rounds and the patch, the top's sign-off and
every project check of the routed top.

The next run is to take out such strings of rebuffer cells after the
tree's repair and repair again, and to time the south arbiters' request
paths against the engine views of the present flow, with the engine of
engine-route-8.
