==============
top-place-12
==============

1. Run
======

The top of the repaired RTL through placement with the far-strip gates
moved: commit 799aa40 and 8285064, engine-route-8 (commit daa3c72) and its
views inside, ``make eco-dcmp_top`` in a clone whose engine stages were
built, top on 8 threads. It was stopped after placement.

The change under trial moved, with each engine's far-strip head and
return registers (far_registers.tcl), every gate that only those
registers, the engine's commit slot and the gates that the commit slot
alone feeds drive: 13, 18, 22 and 20 gates for engines 0 to 3. In
top-route-12 the far write valid of engine 0 ran from the moved head in
the south-west corner to its gate beside the commit slot in the north
channel and back round the east side to the south banks.

2. Result
=========

===================================  ====================  ====================
Figure                               top-route-12          top-place-12
===================================  ====================  ====================
placement's setup repair, start      -3.518 ns, 777        -4.749 ns, 655
placement's setup repair, end        -0.658 ns, 71         -3.178 ns, 461
===================================  ====================  ====================

The worst path of the placed database (ideal clocks, placement
parasitics, read in a session of its own) starts at engine 0's commit
slot in the north channel (2,397, 2,249 um), reaches the moved valid gate
in the south-west corner (163, 268 um) in 2.0 ns through two size-16
rebuffer cells, and runs from there east along the south channel to the
gates of bank 4's arbiter near x = 2,600 um (bank 4 itself lies
between x = 796 and 1,591 um) through 30 size-2 repair buffers, one about every 80 um, 5.5 ns. The commit slot, which both of an
engine's write heads read, stays where global placement puts it, so
moving the gate only moved the long wire to the side where the repair
buffered it with small cells.

The move was taken out again (commit 65f3e8f). A head whose valid gate
reads only registers beside it needs a copy of the commit slot at each
head, which is a change of the RTL and was not made.
