================
engine-place-1
================

1. Run
======

The engine (RTL of commit a005f03, COPY_LANES = 4) was taken through
synthesis, floorplan, power grid, scan insertion and detailed placement with
``make place-dcmp_engine`` on four threads.

2. Results
==========

The figures of the run are listed below.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
synthesized cells                  24,823 (about 22,300 without ABC buffers)
flip-flops                         3,617
die, core                          1,344.96 x 808.92 um, 1,335.36 x 801.36 um
starting utilization               54.6%
placed utilization                 64.7%
setup WNS, slow corner             +0.59 ns, TNS 0
hold WNS, ideal clocks             -0.363 ns slow, -0.145 ns fast
scan chains                        2 on clk_core, 1,826 flip-flops each
=================================  ==========================================

The worst setup path runs from u_copy.current_valid to u_copy.head_index in
7.33 ns, with nine fanout buffers added in placement. The hold misses are the
SRAM input hold times against ideal clocks. They are the case of review
finding 9 and are to be removed by clocking the SRAMs early in the tree.

3. Unchecked
============

Clock tree, routing and the sign-off timing were not run. The cell count is
above the 17,000 estimate but below the 34,000 ceiling, so COPY_LANES stays at
its planned 4.
