=============
top-route-8
=============

1. Run
======

The top (RTL of commit d4f7fc7, flow of commit a0924e7) was placed again
from the global placement of top-route-5 (same inputs, the saved result
compared byte for byte), with the dispatcher move, the scan input buffers
and the far clock chains of top-route-7 and the slew margin back at 30%.
The tree followed, and global routing ran on 14 threads. It was stopped in
its third round of passes, after 60 that had not cleared the overflow. The
run made no database that the project keeps.

2. Results
==========

::

  [INFO FLW-0954] Dispatcher: 136 registers and 227 gates moved to (321.4 1234.7), beside the flow table
  [INFO RSZ-0038] Inserted 14965 buffers in 2530 nets.
  detailed place report_wns: wns max -1.51, tns max -213.14
  [INFO FLW-0956] Buffered 2 scan inputs at their pins.
  [INFO FLW-0955] Led the far loads of 23 clock buffers through chains of buffers.
  [INFO FLW-0948] Clock balance: 336 pad buffers in 3 rounds, target 3.669 ns.
      final | ... |   -0.031 |       -0.0 | ... | u_history.g_bank\[7\].u_arbiter.request_data\[21\]$_DFF_P_/D
  [INFO RSZ-0032] Inserted 869 hold buffers.
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: ...   (7 nets)

=================================  ==================  ==================
Figure                             top-route-5         top-route-8
=================================  ==================  ==================
placed clk_core WNS, TNS           -2.60, -206 ns      -1.51, -213 ns
placement repair buffers           14,344              14,965
setup after the tree's repair      -0.246 ns           -0.031 ns
hold buffers after the tree        292                 869
global routing                     0 overflow after    overflow left after
                                   21 extra passes     30 and 30 passes
congested gcells at pass 20        none listed         5,251
=================================  ==================  ==================

The timing came out as intended: the dispatcher's commit path left the
worst paths, and setup after the tree's repair was -0.031 ns with a total
of 0.0 ns, against -0.246 ns in top-route-5.

3. Diagnosis
============

The router's congestion report after its 20th pass (reports/congestion-20.rpt
of the run) lists 5,251 overflowing gcells. Counted in tiles of 400 by
300 um, the overflow lies in two places:

=============================================  =========  ==========
Tile (x, y of its lower left corner, um)       gcells     overflow
=============================================  =========  ==========
west column, (0, 900) and (0, 1200)            1,361      3,624
west column edge, (400, 900) and (400, 1200)   985        1,373
south channel, (1200, 300) and (1600, 300)     1,696      2,230
south strip, (1200, 0) and (1600, 0)           782        1,005
everywhere else                                427        .
=============================================  =========  ==========

The first is where the dispatcher's 363 cells were set out, beside the
flow table at (321, 1235): the commit nets of the four engines now come
down the west column to its middle, beside the detours and the engine
buses that already run there. The second is the south strip's channel.
top-route-9, with the dispatcher move alone, shows the same overflow in
both places, so both come from the move; the far clock chains bring the
extra hold buffers (283 there against 869 here).

4. Outcome
==========

Commit e02b7e9 keeps the three changes in the hooks behind switches, off
(DISPATCH_TO_COLUMN, SCAN_PORT_BUFFERS, CLOCK_REACH_UM), so that the
default flow places as top-route-5 did. The dispatcher move needs room in
the west column and another way for the south engines' commit nets
before it runs again (top-route-9); the far clock loads want a fix that
adds no hold buffers, such as keeping each gated clock's registers
together.
