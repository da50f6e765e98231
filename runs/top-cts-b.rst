============
top-cts-b
============

1. Run
======

Trials of the top's own clk_core trunk (flow/dcmp_top/clock_trunk.tcl),
each the flow's clock-tree stage alone on four threads, on a copy of the
placed database of run top-route-1 (netlist of commit 810e0d3). That
placement predates the split crossbar heads, but its clock sinks lie where
the current floorplan puts them, so it served to judge the tree. The
results are not the top's databases; the trunk first builds one in the run
that follows them.

2. The stock tree, read back
============================

A walk from register clock pins back to the port on top-route-1's database
(slow corner, placement parasitics) showed where its insertion came from.
The H-tree over the whole die put its branch points inside the engine
cluster, where no cell can stand, and the legalized buffers sent the trunk
across it and back:

::

  clkbuf_0_clk_core_regs/X    (2035 2192)  2.612
  clkbuf_1_0_0_clk_core_regs  (1542 2189)  2.863
  clkbuf_2_0_0_clk_core_regs  (1184  507)  3.467
  clkbuf_3_1_0_clk_core_regs  (1788  507)  3.709
  clkbuf_4_3_0_clk_core_regs  (1826  503)  4.036
  clkbuf_6_15__f_clk_core_regs (1655 2192) 4.611
  clkbuf_leaf_247_clk_core_regs (3109 1225) 5.263

Register clock arrivals ran from 3.57 ns (tenth percentile) to 5.26 ns, with
fifteen balancing buffers of 0.1 ns each at the root of the register tree.

3. Trials
=========

=======================================  ===============  =====================
Setting                                  Balanced to      Outcome
=======================================  ===============  =====================
repeaters every 300 um, balance target   5.50 ns          target ratcheted by
following the latest group                                each pad's overshoot,
                                                          462 pads in 40 rounds
fixed target, 300 um, one east group     4.30 ns          east side latest
fixed target, 600 um, east in halves     3.34 ns          176 pads; SRAM hook
                                                          leads -0.19 to +1.43
same, SRAMs on trunk taps, 0.9 ns lead   3.57 ns          312 pads; SRAM leads
                                                          0.87 to 0.97 ns;
                                                          228 hold buffers
=======================================  ===============  =====================

The last trial's group means before and after the pads, from the hook's own
lines (excerpt):

::

  [INFO FLW-0949] Clock group west_registers       before pads 1.257 ns
  [INFO FLW-0949] Clock group east_b_gates         before pads 3.572 ns
  [INFO FLW-0949] Clock group engine_u_engine1     before pads 3.090 ns
  [INFO FLW-0947] Clock group west_registers       mean 3.532 ns (576 pins)
  [INFO FLW-0947] Clock group east_b_gates         mean 3.513 ns (1684 pins)
  [INFO FLW-0947] Clock group engine_u_engine1     mean 3.554 ns (1 pins)
  [INFO FLW-0948] Clock balance: 312 pad buffers in 2 rounds, target 3.572 ns.
  [INFO FLW-0923] u_history.g_bank\[0\].u_arbiter.u_bank.u_macro: clock 2.678 ns, offset 0.936 ns, slew 0.034 ns
  [INFO RSZ-0032] Inserted 228 hold buffers.

An engine's mean is its clock pin plus 1.243 ns, the max_clock_tree_path of
its slow timing view, and an SRAM's is its pins plus the 0.9 ns lead.

4. What follows
===============

- The clock gates' groups come 0.5 to 1.2 ns after the registers of their
  channel (the gate and its subtree), and set the target. Faster gated
  subtrees would lower the whole tree's insertion; that is left open.
- The hold repair fell from 4,749 buffers (top-route-1) to 228.
