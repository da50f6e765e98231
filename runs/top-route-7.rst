=============
top-route-7
=============

1. Run
======

The top (RTL of commit d4f7fc7, flow of commit 6a18aa9) was placed again
from the global placement of top-route-5 (same inputs), with the fixes
that top-route-5's sign-off called for: the dispatcher's commit registers
and their whole fan-in cone in the west column, chains of buffers to far
clock loads, buffers at scan inputs, and a slew margin of 50%. The tree
followed, and global routing was stopped after 90 passes that did not
clear its overflow. The run made no database that the project keeps.

2. Results
==========

::

  [INFO FLW-0954] Dispatcher: 136 registers and 227 gates moved to (321.4 1234.7), beside the flow table
  [INFO RSZ-0038] Inserted 23371 buffers in 3881 nets.
  detailed place report_wns: wns max -2.49, tns max -373.69
  [INFO FLW-0956] Buffered 2 scan inputs at their pins.
  [INFO FLW-0955] Led the far loads of 23 clock buffers through chains of buffers.
  [INFO FLW-0948] Clock balance: 329 pad buffers in 3 rounds, target 3.648 ns.
      final | ... |   -0.438 |      -44.5 | ... | u_history.g_return\[2\].g_strip\[0\].response\[44\]$_DFF_P_/D
  [INFO RSZ-0032] Inserted 703 hold buffers.
  [INFO GRT-0101] Running extra iterations to remove overflow.
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: ...

=================================  ==================  ==================
Figure                             top-route-5         top-route-7
=================================  ==================  ==================
placed clk_core WNS, TNS           -2.60, -206 ns      -2.49, -374 ns
placement repair buffers           14,344              23,371
setup after the tree's repair      -0.246 ns           -0.438 ns
worst endpoint after the tree      dispatcher          far-strip return
hold buffers after the tree        292                 703
global routing                     0 overflow, 21      overflow left after
                                   extra passes        30, 30 and 30 passes
=================================  ==================  ==================

3. Diagnosis
============

The dispatcher's paths left the worst endpoints: after the tree the worst
is a far-strip return register. The slew margin of 50% added 9,000 buffers
to the placement, and the global router could not clear its overflow: three rounds of 30 passes, the last
two after it dropped the clock nets' non-default rules. The run was
stopped there, since it did not converge. The margin was first taken for
the cause; top-route-8 (margin 30%) and top-route-9 (the dispatcher move
alone) later showed the same overflow, which comes from the move.
The 703 hold buffers against 292 come with the
far clock chains: top-route-9, without them, needed 283, and top-route-8,
with them, 869.

4. Fix
======

The slew margin went back to 30% for the next run, top-route-8, which did
not converge either (see top-route-9 for the cause). The slew misses that
30% leaves are for a repair on the routed database.
