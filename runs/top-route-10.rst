==============
top-route-10
==============

1. Run
======

``make signoff JOBS=4`` in a fresh clone of the repository with an empty
build folder outside it (/var/cache, as build/ is here), the first build
of both levels from an empty folder with the present stages.

The clone was made at commit 7ea30fa and the run started there. While the
engine was being routed, the clone took commits bf56677 and 99dadee, which
change only the top's placement hook, the ECO and patch scripts, the
project's checks and documents, none of them an input of the engine. Once
the engine's views were written, the run was stopped during the top's
synthesis, the clone took commit 5c35a9f (so that the ECO stage follows
finish-% and routes at the routing thread count), and `make signoff` was
started again at commit 217f7f6. Every engine stage was kept, since the
content of its inputs had not changed, and the top started from an empty
folder.

2. Engine
=========

The engine took 39 minutes from synthesis to its views on 6 threads. Its
databases are bit for bit those of engine-route-4, the signed-off engine:

::

  file           this run       engine-route-4 (md5, first 12 digits)
  3_place.odb    9ba9f54edd45   9ba9f54edd45
  5_2_route.odb  112d28cbd185   112d28cbd185
  6_final.odb    d0a8e8a843d9   d0a8e8a843d9
  6_final.v      a1dbb056a672   a1dbb056a672

3. Top, through the tree
========================

Synthesis, floorplan, global placement and the placement's slew repair
are bit for bit top-route-5's (1_synth.odb, 2_floorplan.odb,
3_3_place_gp.odb and 3_4_place_resized.odb have the same md5 sums). The
placement's new setup repair (flow/dcmp_top/post_place.tcl) then ran on
8 threads:

::

  [INFO RSZ-0094] Found 440 endpoints with setup violations.
      final |      24 |      99 |        9 |      0 |     7 |    +0.0% |    0.017 |        0.0 |        0.0 |      0 | u_dispatch.taken_bytes\[10\]$_DFF_PN0_/D

The placed top, by flow/dcmp_top/report_place.tcl at the slow corner with
ideal clocks in func mode:

::

  figure setup_wns_clk_core_ns -0.029617
  figure setup_wns_clk_egress_ns 0.731344
  tns max -0.06
  figure placed_cells 68688
  figure utilization_pct 62.7
  u_history.g_engine[1].g_head[1].write_register[70]$_DFF_P_/D (sg13g2_sdfrbpq_2)    7.92    7.95   -0.03 (VIOLATED)
  u_dispatch.taken_bytes[10]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.88    7.90   -0.03 (VIOLATED)

That is within the specification's -0.43 ns (clk_core) and -0.40 ns
(clk_egress) for a placed level; top-route-5 read -2.60 ns there. The
tree stage, with the same trunk and balance:

=================================  ==================  ==================
Figure                             top-route-5         top-route-10
=================================  ==================  ==================
placed clk_core WNS                -2.60 ns            -0.030 ns
clock balance                      324 pads, 3.630 ns  326 pads, 3.636 ns
setup after the tree's repair      -0.246 ns           +0.007 ns
hold buffers after the tree        292                 279
=================================  ==================  ==================

4. Not yet run
==============

Routing, the four ECO rounds, the patch, the whole sign-off of both
levels and `make checks` had not ended when this record was written.
