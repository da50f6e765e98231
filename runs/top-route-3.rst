=============
top-route-3
=============

1. Run
======

The top (RTL of commit d4f7fc7, flow of commit eafbe26) was placed with
``make place-dcmp_top`` and routed with ``make route-dcmp_top``, both on
eight threads, with the engine's views of engine-route-3. Two changes from
top-place-10 went in together, both from the global route of top-route-2:
the west column is 409.92 um wide instead of 259.92 um (the die grew to
4,436.64 um), and flow/dcmp_top/detours.tcl leads every net across the
engine cluster round it through a buffer at the column corner of each half.

The placement hook stopped once on its first run (FLW-0930: cluster.tcl,
sourced a second time by detours.tcl, appended to the engine lists of its
first run). After the fix, the hook and the rest of the placement stage
were run by hand on the hook's own save of global placement
(3_3_place_gp_global.odb), so global placement was not run again.

2. What decided it
==================

The same detour hook was first tried on the placement of top-place-10 in a
scratch folder, with the old 259.92 um column. After ten passes of global
routing the overflow over the eastern engines and in the east channel was
gone, and what was left lay in and beside the west column, which then
carried 467 detoured nets besides its own:

==========================================  ============  ============
Overflow after ten passes                   top-route-2   detours only
==========================================  ============  ============
vertical, gcells of no capacity             9,308         8,486 (all
                                                          west of
                                                          x 1,200 um)
vertical, in the west column                1,967         6,748
horizontal, channels' middle                1,603         1,899
==========================================  ============  ============

The column's shortfall came to about 130 tracks per gcell row over 600 um of
its height, and 150 um more of Metal2 and Metal4 at the top's adjustments
give about 370. The east channel, 640.56 um before, is 590.88 um now.

3. Placement
============

::

  [INFO FLW-0932] Engine 0: 326 far-strip cells moved to (215.0 362.2), 16 by 21
  [INFO FLW-0934] Took out 2266 buffers of global placement on moved and split nets.
  [INFO FLW-0933] Split 64 engine buses between the two rows of engines.
  [INFO FLW-0950] Took out 93 buffers of global placement on nets across the cluster.
  [INFO FLW-0951] Led 953 nets round the cluster, 442 west and 511 east.
  [INFO RSZ-0038] Inserted 8762 buffers in 1882 nets.
  Design area 7367666 um^2 62% utilization.

Timing at the slow corner with ideal clocks (flow/dcmp_top/report_place.tcl):

::

  figure setup_wns_clk_core_ns -3.147754
  figure setup_wns_clk_egress_ns 0.563987
  tns max -458.34
  u_dispatch.taken_flow[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)                       7.85   11.00   -3.15 (VIOLATED)
  u_history.g_bank[3].u_arbiter.request_data[45]$_DFF_P_/D (sg13g2_sdfrbpq_2)   7.87    9.41   -1.54 (VIOLATED)

The placed estimate is worse than top-place-10 (-1.94 ns), since the wires
across the cluster are now judged at the length that they are routed. The
worst path runs from the dispatcher in the west column through a few
dispatcher cells that global placement left beside the ports of u_engine1
and u_engine3, so it is detoured twice. About 110 of the dispatcher's cells
stand there (flow/dcmp_top/report_place.tcl counts by region); moving them
into the column is the next placement change.

4. Clock tree
=============

::

  [INFO FLW-0943] Clock trunk: 18 repeaters, 30 taps.
  [INFO FLW-0948] Clock balance: 324 pad buffers in 3 rounds, target 3.639 ns.
      final |      62 |      83 |       16 |      0 |     9 |    -0.0% |   -0.227 |       -0.4 |       -0.4 |      2 | u_egress_fifo.u_egress_reset_copy.stage\[0\]$_DFF_PN0_/D
  [INFO RSZ-0032] Inserted 337 hold buffers.
  u_history.g_bank\[4\].u_arbiter.u_bank.u_macro: clock 2.911 ns, offset 0.822 ns, slew 0.034 ns
  u_history.g_bank\[7\].u_arbiter.u_bank.u_macro: clock 2.639 ns, offset 0.918 ns, slew 0.034 ns

The SRAM clock leads are 0.822 to 0.918 ns (16 macros), within 0.8 to
1.0 ns.

5. Global route
===============

::

  [INFO GRT-0096] Final congestion report:
  Metal2          478880        177374           37.04%             0 /  0 /  0
  Metal3         1192760        495937           41.58%             0 /  0 /  0
  Metal4         1166456        345423           29.61%             0 /  0 /  0
  Metal5         1488614        419294           28.17%             0 /  0 /  0
  Total          4326710       1438028           33.24%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 11809382 um

The overflow was 218 after ten passes (186 in gcells of no capacity over the
reorder banks at the east edge) and none after nineteen.

The repair after global routing (now on for the top) then ran on the
global route's parasitics, with the flow's own constraints:

::

  [INFO RSZ-0094] Found 1177 endpoints with setup violations.
      final |      41 |     311 |       50 |      0 |    39 |    +0.0% |   -0.620 |       -0.6 |       -0.6 |      2 | u_egress_fifo.u_egress_reset_copy.stage\[0\]$_DFF_PN0_/D
      final |       0 |       0 |            0 |    +0.0% |  -0.007 |  -0.007 | u_history.g_return[1].g_strip[0].response[35]$_DFF_P_/SCD
  [INFO GRT-0015] Inserted 452 diodes.
  global route report_wns
  wns max -0.97

The worst paths left start at scan_mode and rst_egress_n, which the flow's
constraints time as data so that the shift paths get hold repair. In both
sign-off modes scan_mode is a constant, and the reset synchronizers' own
paths meet (u_core_reset.stage[1] to the far write head's reset pin of
u_engine3, +2.97 ns). Timing the scan controls for setup in the flow only
steers the repair toward paths that sign-off does not have, so the flow's
constraints should drop their setup checks.

=============================  ====================  ====================
Figure                         top-route-2           top-route-3
=============================  ====================  ====================
overflow after ten passes      14,016                218
overflow at the end            not converging        0 after 19 passes
placed clk_core WNS            -1.94 ns              -3.15 ns
setup after the tree's repair  -0.056 ns             -0.227 ns
hold buffers after the tree    281                   337
=============================  ====================  ====================
