=============
top-place-7
=============

1. Run
======

The top (RTL of commit e837e64, flow of commit c6bd1a8) was synthesized and
placed with ``make place-dcmp_top`` on eight threads, with the engine's
views of engine-route-3. It is the first placement with one head register
per history strip and the far strip's registers at the channel ends
(flow/dcmp_top/far_registers.tcl), and the first with the cells legalized
between global placement and the placement's repair.

Two earlier tries of this run are written down because they changed the
flow. Placement regions over the west column and the east channel, meant
to hold the far-strip registers, made global placement diverge while a
region was smaller than the area of all fixed cells (GPL-0305); made larger,
two regions with one box could not be legalized (DPL-0017), and one region
a column kept every other cell out of the column (DPL-0036 on a repair
buffer). The registers are therefore moved after global placement instead.

2. Results
==========

Synthesis gave 39,939 cells (the second head register per strip added
813). The placement's own lines:

::

  [INFO FLW-0932] Engine 0: 326 far-strip cells moved to (139.9 362.2), 16 by 21
  [INFO FLW-0932] Engine 2: 326 far-strip cells moved to (139.9 2341.7), 16 by 21
  [INFO RSZ-0034] Found 1472 slew violations.
  [INFO RSZ-0038] Inserted 3712 buffers in 1516 nets.
  Design area 7338318 um^2 63% utilization.

Timing at the slow corner with ideal clocks (flow/dcmp_top/report_place.tcl):

::

  figure setup_wns_clk_core_ns -1.369574
  figure setup_wns_clk_egress_ns 0.696562
  tns max -144.84
  u_dispatch.taken_length[7]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.87    9.24   -1.37 (VIOLATED)
  u_dispatch.taken_head[7]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)      7.89    9.17   -1.28 (VIOLATED)

=========================  ===================  ===================
Figure                     top-place-5          top-place-7
=========================  ===================  ===================
clk_core WNS               -2.74 ns             -1.37 ns
clk_core TNS               -14.7 ns             -144.8 ns
clk_egress WNS             .                    +0.70 ns
worst path                 fetch head to a      commit pick to the
                           far-strip arbiter    flow table read
=========================  ===================  ===================

The far-strip request no longer leads. The TNS is larger because the repair
now sees the legalized wires, where top-place-5's repair had run on global
placement's positions inside the engine cluster.

3. Diagnosis and fix
====================

The worst path starts at the dispatcher's pending commit flags, picks an
engine, selects that engine's pending flow number, and with it reads one of
sixteen flow-table entries into taken_length, all in one cycle; the flow
number's fan-out to the 16 x 23 multiplexer inputs spans 2.2 ns of buffer
tree. The read now has a cycle of its own from the registered flow number
(commit after this run, four-cycle flow table update; bench 16 of 16,
FIGURE 6,432).

4. Note on an earlier reading
=============================

A report taken during this run's first try read a placed database left in
the build folder from run top-route-1 (810e0d3 netlist, before the
dispatcher's three-cycle update) and showed its -4.63 ns flow table path;
commit dc9ce6a's message names it top-place-6 and attributes it to the far
registers by mistake. No run top-place-6 exists.
