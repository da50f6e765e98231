===========
top-cts-a
===========

1. Run
======

The top (RTL of commit cad8ba6, before the crossbar change) was placed with
the engine views of engine-place-1 and taken into the clock-tree stage, to
try the SRAM clock hook and the engine diodes ahead of the real run. It was
stopped during the tree's hold repair.

2. Results
==========

The tree came out with 16.3 ns of insertion delay at the top's registers,
and the repair found 6,773 setup and 11,942 hold misses. The hook's lines
show the registers and the SRAM clocks that it fed from distant tree nets.

::

  [INFO FLW-0922] u_history.g_bank\[0\].u_arbiter.u_bank.u_macro: registers at 16.302 ns, target 15.402 ns, fed from clknet_3_5_0_clk_core_regs
  [INFO FLW-0923] u_history.g_bank\[0\].u_arbiter.u_bank.u_macro: clock 18.176 ns, offset -1.869 ns, slew 0.231 ns
  [INFO FLW-0923] u_history.g_bank\[5\].u_arbiter.u_bank.u_macro: clock 15.478 ns, offset 0.883 ns, slew 0.036 ns
  [INFO RSZ-0046] Found 11942 endpoints with hold violations.

3. Cause and fix
================

The placed engine's view gives its clock pin a max_clock_tree_path of
6.31 ns, because the engine's clock net had no tree yet and drove its 2,637
sinks directly. The tree builder balances the top's registers against that
latency, and delay buffers (the delaynet_* nets) filled the rest. The top is
therefore built only on the routed engine's views, whose clock tree path is
0.46 to 1.30 ns at the slow corner (make's default, ENGINE_SOURCE = 6_final).

Across the top, an SRAM clock buffer fed from a tree net over 1 mm away
arrived late with up to 0.24 ns of slew. The hook now takes only tree nets
driven within 400 um of the macro at the top.
