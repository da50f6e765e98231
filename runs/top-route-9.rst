=============
top-route-9
=============

1. Run
======

A run to judge at global routing which of top-route-8's changes crowds
the router. The top (RTL of commit d4f7fc7, flow of commit e02b7e9) was
placed again from the global placement of top-route-5 with the dispatcher
move alone (``DISPATCH_TO_COLUMN=1`` on the command line; no far clock
chains, no scan input buffers, slew margin 30%). The tree followed, and
global routing on 14 threads was stopped after 26 extra passes of its
first round, with the same overflow as top-route-8. The run made no
database that the project keeps.

2. Results
==========

::

  [INFO FLW-0954] Dispatcher: 136 registers and 227 gates moved to (321.4 1234.7), beside the flow table
  [INFO RSZ-0038] Inserted 14965 buffers in 2530 nets.
  detailed place report_wns: wns max -1.51
      final | ... |    0.001 |        0.0 | ... | u_dispatch.pending\[3\]$_DFFE_PN0P_/RESET_B
  [INFO RSZ-0032] Inserted 283 hold buffers.

Overflowing gcells in the router's congestion report after 20 passes,
counted in tiles of 400 by 300 um (lower left corner):

=============================================  ===========  ===========
Tile                                           top-route-8  top-route-9
=============================================  ===========  ===========
west column, (0, 900) and (0, 1200)            1,361        1,359
west column edge, (400, 900) and (400, 1200)   985          1,024
south channel, (1200, 300) and (1600, 300)     1,696        1,695
south strip, (1200, 0) and (1600, 0)           782          740
all                                            5,251        5,249
=============================================  ===========  ===========

3. Diagnosis
============

The overflow is the dispatcher move's, in both places: without the far
clock chains and the scan buffers it is the same, gcell for gcell within
1%. The south channel's share is most likely the commit nets of
u_engine2 and u_engine3, which now run west along the south channel, where
the history strip's nets already fill it, to reach the registers beside
the flow table; the north channel, which carries the same for u_engine0
and u_engine1, does not overflow. That was reasoned from the map, not
traced net by net.

The far clock chains, not the move, bring the extra hold buffers: 283 here
against 869 in top-route-8, which differs from this run only by the chains
and the two scan buffers.

With the move, setup after the tree's repair is met (+0.001 ns, total 0),
against -0.246 ns in top-route-5: the commit path is the right fix for
timing, and it needs routing room in the west column and a path for the
south engines' commit nets that does not take the south channel.
