================
engine-route-2
================

1. Run
======

The engine (RTL of commit e837e64, whose engine files are those of 89a7340;
flow of commit f666689) was rebuilt from synthesis with ``make
abstract-dcmp_engine`` on six threads, since the fitted layer-RC table
(flow/common/layer_rc.tsv) changes the technology set-up. The whole flow took
27 minutes: 2 for placement, 2 for the tree, 2 for global routing and 18 for
detailed routing. ``signoff run signoff/dcmp_engine.toml --record`` was then
run whole on the result, in both modes at every corner.

The run tried two changes called for by engine-route-1: the SRAM clock hook
aims at 0.95 ns ahead of the registers instead of 0.9 ns, and the clock-tree
stage buffers every SRAM output whose loads lie over 150 um from the pin
(flow/common/sram_outputs.tcl).

2. Results
==========

The hook's own lines after the tree:

::

  [INFO FLW-0922] u_fifo.u_sram.u_macro: registers at 1.749 ns, target 0.799 ns, fed from clknet_0_clk_core_regs
  [INFO FLW-0922] u_window.u_sram.u_macro: registers at 1.762 ns, target 0.812 ns, fed from sram_clock_0
  [INFO FLW-0923] u_fifo.u_sram.u_macro: clock 0.808 ns, offset 0.946 ns, slew 0.047 ns
  [INFO FLW-0923] u_window.u_sram.u_macro: clock 1.010 ns, offset 0.757 ns, slew 0.048 ns
  [INFO FLW-0925] Buffered 19 SRAM outputs with distant loads.

Global routing ended without overflow (29.3% of the Metal2 to Metal5
resources), and detailed routing with 0 violations.

Sign-off's verdict and its one failing check:

::

  FAIL  electrical   17 of 20 items passed, 256 s
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_fifo.u_sram.u_macro/A_ADDR[2] 0.6 ns (at most 0.5952)
        fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_fifo.u_sram.u_macro/A_ADDR[2] 0.6 ns (at most 0.5952)
        fail pending/capacitance/*: nothing fails under the pending row dcmp_engine:electrical:capacitance/*: remove the row
  SIGNOFF FAIL dcmp_engine (not signed off): 27 passed; failed: electrical

=================================  ==================  ==================
Figure                             engine-route-1      engine-route-2
=================================  ==================  ==================
setup slack, slow corner           +0.068 ns           +0.253 ns
hold slack, fast corner            +0.069 ns           +0.012 ns
SRAM output capacitance misses     4 (up to 84.6 fF)   0
slew misses                        0                   1 (0.600 ns)
SRAM clock lead, FIFO / window     0.853 / 0.832 ns    0.946 / 0.757 ns
DRC, LVS                           0, clean            0, clean
IR drop (VSS, VDD)                 0.04%               0.108%, 0.038%
power                              37.8 mW             37.7 mW
wire length                        1.39 m              1.36 m
=================================  ==================  ==================

The worst hold path at the fast corner runs from the port hrsp_data[58] to
its input register, against the port budget.

3. Diagnosis
============

- The capacitance misses are gone, so the pending row for them was removed.
- The slew miss is a sg13g2_buf_2 that drives the FIFO's A_ADDR[2] and an
  inverter. The placement's repair met the limit on estimated wires, and the
  extracted wire adds the last 5 ps.
- The window SRAM's clock buffer was hung on the FIFO's own clock branch
  (sram_clock_0). The hook's estimate of 0.2 ns a buffer held for a branch
  from the tree, not for one from another macro's buffer, and the window
  came 0.2 ns later than its aim, under the 0.8 ns floor.

4. Fixes for the next run
=========================

- The clock-tree stage runs repair_design with a slew and capacitance
  margin of 20% after the SRAM output buffers (flow/dcmp_engine/post_cts.tcl).
- The SRAM clock hook takes no net driven by its own buffers as a source.
- Both run in engine-route-3, with the thread count pinned at six in the
  Makefile, which the placement of this run already used.
