==============
top-place-10
==============

1. Run
======

The top (RTL of commit d4f7fc7, flow of commit 657fda0) was placed with
``make place-dcmp_top`` on eight threads, with the engine's views of
engine-route-3, and taken on through the clock tree with ``make
route-dcmp_top``. It is the first placement in which the buffers that
timing-driven global placement kept are taken out of the far-strip
registers' nets and the engine buses before the registers move and the
buses split.

2. Placement
============

Global placement took 22 minutes. The placement hooks' own lines:

::

  [INFO FLW-0932] Engine 0: 326 far-strip cells moved to (139.9 362.2), 16 by 21
  [INFO FLW-0934] Took out 2412 buffers of global placement on moved and split nets.
  [INFO FLW-0933] Split 64 engine buses between the two rows of engines.
  [INFO RSZ-0038] Inserted 12338 buffers in 1827 nets.
  Design area 7405656 um^2 64% utilization.

Timing at the slow corner with ideal clocks (flow/dcmp_top/report_place.tcl):

::

  figure setup_wns_clk_core_ns -1.944287
  figure setup_wns_clk_egress_ns 0.594734
  tns max -37.81
  u_dispatch.disp_go_head[9]$_DFF_PN0_/D (sg13g2_sdfrbpq_2)                       7.90    9.84   -1.94 (VIOLATED)
  u_history.g_engine[2].g_head[0].write_register[6]$_DFF_P_/D (sg13g2_sdfrbpq_2)   7.89    8.86   -0.98 (VIOLATED)

The worst paths end at the dispatcher's go registers, which the bus split
moves to the middle of the west column away from the logic that feeds them,
and at the far write heads, whose data comes from the write queue beside
the engine's ports. The layout picture runs/pictures/dcmp_top_placed.png is
this placement: no cell stands in the engine cluster, and the far-strip
registers sit at the west column's two ends.

3. Clock tree
=============

The trunk of flow/dcmp_top/clock_trunk.tcl (18 repeaters, 30 taps) and the
tree builder's trees below the taps and the clock gates, then the balance,
the setup repair (1,000 iterations) and the hold repair. The stage took 5
minutes.

::

  [INFO FLW-0948] Clock balance: 320 pad buffers in 4 rounds, target 3.595 ns.
  [INFO RSZ-0094] Found 269 endpoints with setup violations.
      final |     337 |     159 |       22 |      0 |    19 |    -0.0% |   -0.056 |       -0.1 |       -0.1 |      3 | u_dispatch.disp_go_head
  [INFO RSZ-0032] Inserted 281 hold buffers.
  u_history.g_bank\[0\].u_arbiter.u_bank.u_macro: clock 2.954 ns, offset 0.884 ns, slew 0.034 ns
  u_history.g_bank\[7\].u_arbiter.u_bank.u_macro: clock 2.596 ns, offset 0.960 ns, slew 0.034 ns
  u_reorder.g_bank\[3\].u_bank.u_macro: clock 2.725 ns, offset 0.864 ns, slew 0.038 ns

=============================  ====================  ====================
Figure                         top-route-1           top-place-10
=============================  ====================  ====================
clock insertion, registers     3.6 to 5.3 ns         3.6 ns target, every
                                                     group's mean within
                                                     0.06 ns of it
hold buffers after the tree    4,749                 281
SRAM clock leads               -0.80 to +0.86 ns     0.864 to 0.960 ns
setup after the tree's repair  -6.6 to -7.2 ns       -0.056 ns, TNS -0.1 ns
                               (stopped)             (3 endpoints)
=============================  ====================  ====================

Setup and hold here are the flow's estimates at the slow corner with
placement parasitics and propagated clocks.
