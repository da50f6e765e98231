=============
top-route-6
=============

1. Run
======

The top (RTL of commit d4f7fc7) was placed again from the global placement
of top-route-5 (same inputs), with a first version of the dispatcher move
in flow/dcmp_top/far_registers.tcl: the dispatcher's registers outside the
west column (u_dispatch.* but the order registers, which feed the reorder
on the east side) and the gates in front of them whose every load moved,
set out between the flow table and the cluster. The tree followed. The run
was stopped after the tree, before global routing, and made no database
that the project keeps.

2. Results
==========

::

  [INFO FLW-0954] Dispatcher: 136 registers and 133 gates moved to (321.4 1234.7), beside the flow table
  [INFO RSZ-0038] Inserted 15766 buffers in 2700 nets.
  detailed place report_wns: wns max -7.11
      final | ... |   -1.208 |      -12.3 | ... | u_dispatch.taken_flow\[1\]$_DFF_PN0_/D

Setup after the tree's repair was -1.208 ns, against -0.246 ns in
top-route-5, on the commit path that the move was meant to shorten.

3. Diagnosis
============

The search for the gates in front of the moved registers stopped at the
buffers of global placement, and a gate with any load outside the moved
set stayed. The pick's select gates (u_dispatch's priority of the four
pending registers) also clear the pending registers and stayed east of the
cluster, at x = 3,180 um, so the select ran from the east side to the west
column and back into both channels through a corner buffer.

4. Fix
======

Commit 6a18aa9 moves the whole fan-in cone of the moved registers, back to
registers, ports and macros and through global placement's buffers, where
it lies outside the column: 136 registers and 227 gates, with the pick's
gates now beside the flow table (checked on the saved global placement
before the next run). That run is top-route-7.
