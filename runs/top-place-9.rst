=============
top-place-9
=============

1. Run
======

Two placements of the top (RTL of commit d4f7fc7, with the write heads'
reload rule) on eight threads, with the engine's views of engine-route-3,
each trying the fix of top-place-8 for the buffers that timing-driven
global placement keeps.

a. Flow of commit d4f7fc7: GPL_KEEP_OVERFLOW = 0, so that timing-driven
   placement keeps none of its repair's buffers. Stopped.
b. Flow of commit 0cd6748: GPL_TIMING_DRIVEN = 0 as well, run on a copy of
   the build folder. Placed.

2. Results
==========

a. Each of the two virtual repairs ran on one thread for over 20 minutes,
   and global placement had not ended after 55 minutes (it took 22 to 30
   minutes when it kept its buffers). The run was stopped.

b. Global placement took two minutes. The placement's repair, which now
   found every long wire unbuffered, inserted 22,062 buffers in 3,979 nets.

::

  [INFO FLW-0933] Split 65 engine buses between the two rows of engines.
  figure setup_wns_clk_core_ns -7.328919
  figure setup_wns_clk_egress_ns -1.100436
  tns max -1260.72
  u_dispatch.disp_go_head[9]$_DFF_PN0_/D (sg13g2_sdfrbpq_2)    7.90   15.23   -7.33 (VIOLATED)
  u_egress.egress_tuser[3]$_DFF_PN0_/D (sg13g2_sdfrbpq_2)      7.40    8.50   -1.10 (VIOLATED)

3. Diagnosis and fix
====================

Without timing weights the dispatcher's go logic and the egress were
placed for wire length alone, and both missed by far more than the one
path of top-place-8. Timing-driven placement is kept, with its buffers, and
far_registers.tcl now takes out the buffer trees that it kept on the
far-strip registers' nets and on the engine buses before it moves the
registers and splits the buses. On top-place-7's placement that removes
2,221 buffers and splits 64 buses. The next run is top-place-10.
