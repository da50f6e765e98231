================
engine-route-1
================

1. Run
======

The engine (RTL of commit 810e0d3, flow of commit 0d3a153) was taken from
its placed database through the clock tree, global and detailed routing,
antenna repair, fill and GDS with ``make finish-dcmp_engine`` on six threads,
and ``signoff run signoff/dcmp_engine.toml`` was run whole on the result.
The stage times were 1.5 minutes for the tree, 4 for global routing with its
repair and 10 for detailed routing.

The run's databases were reused after two bookkeeping steps, which are
written down here because a clean checkout rebuilds them. The clock-tree
stage was run once more by a stage key that changed with a comment-level
edit of sram_clock.tcl (the new radius option, unused at the engine), and it
gave the same SRAM clock figures. The GDS was written afterwards by the
flow's do-gds step, which the finish stage lacked at the time.

2. Clock tree
=============

The SRAM clock pins were taken off the tree before it was built and hung
back on tree nets through their own buffers (flow/common/sram_clock.tcl).
The hook's own lines after the repair are the following.

::

  [INFO FLW-0922] u_fifo.u_sram.u_macro: registers at 1.797 ns, target 0.897 ns, fed from clknet_1_1_0_clk_core_regs
  [INFO FLW-0922] u_window.u_sram.u_macro: registers at 1.813 ns, target 0.913 ns, fed from clknet_1_0_0_clk_core_regs
  [INFO FLW-0923] u_fifo.u_sram.u_macro: clock 0.948 ns, offset 0.853 ns, slew 0.047 ns
  [INFO FLW-0923] u_window.u_sram.u_macro: clock 0.986 ns, offset 0.832 ns, slew 0.050 ns
  [INFO RSZ-0032] Inserted 175 hold buffers.

The figures measured on the routed database by
scripts/clock_floorplan_report.tcl (slow corner, extracted wires) are listed
below.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
register insertion delay           1.548 / 1.711 / 1.783 ns (min, mean, max)
register skew                      0.235 ns over 3,654 clock pins
SRAM clock lead                    0.828 to 0.864 ns, slew under 0.05 ns
hold buffers                       175 after the tree, 2 after global route
utilization                        58.7% of the core less the macros
=================================  ==========================================

The lead of the window SRAM is 0.83 ns against the 0.8 to 1.0 ns window, so
aiming the hook at 0.95 ns would centre it. That change is left for the
engine's next run.

3. Routing
==========

Global routing ended without overflow (30% of the Metal2 to Metal5 resources,
1.91 m of wire), and its repair resized one gate for a -0.152 ns path in the
parser's token queue. Detailed routing reached 0 violations in its third
iteration. Three antenna diodes were added after global routing and none
after detailed routing.

4. Sign-off
===========

The whole sign-off run ended as below.

::

  FAIL  electrical   13 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_fifo.u_sram.u_macro/B_DOUT[14] 84.62 fF (at most 64)
  FAIL  gatesim      0 of 24 items passed
        fail synth/test=workload: fails from seed2: %Error: dcmp_reorder.sv:165: Assertion failed ... reorder ring overrun
  ERROR record       runs/signoff.csv has no row for dcmp_engine
  SIGNOFF FAIL dcmp_engine (not signed off): 26 passed; failed: gatesim, electrical, record

Every other check passed, DRC and LVS among them, with setup slack +0.068 ns
and hold slack +0.069 ns over both modes and all corners, and 36.4 mW on the
workload.

The gate-level failure was an artefact of the assertions. When a reset
synchronizer output starts at 0 in a random start state, asserting the reset
gives no falling edge, so the assertion flags kept their random value until
the first clock edge. Commit 750bbc2 gives every assertion a disable iff on
its reset, and the synthesized netlist is unchanged by it.

The capacitance misses are four outputs of the input FIFO SRAM whose capture
flip-flops were placed over 150 um from the pin. The estimates of the flow's
repairs stayed under the 64 fF limit, while the extracted wire at the slow
corner does not. The ECO stage written for it (flow/common/eco.tcl) could not
reroute the database (see engine-eco-1). The same rule now runs in the top's
clock-tree hook before routing, and joins the engine's at its next run.

5. Second sign-off run
======================

With the assertions fixed (commit 750bbc2), ``signoff run
signoff/dcmp_engine.toml --record`` was run again on the same database. It
wrote runs/signoff.csv and ended as below.

::

  SIGNOFF FAIL dcmp_engine (not signed off): 27 passed; failed: electrical; not applicable: frozen, rebuilt, levels, goals, faults, record

The gate-level runs now pass from every start state. The only failing check
is the capacitance of the four FIFO SRAM outputs, which stands in
signoff/pending, so a run with the pending list gives SIGNOFF OPEN. The
figures of the run are listed below.

====================================  =======================================
Figure                                Value
====================================  =======================================
setup slack, all modes and corners    +0.068 ns
hold slack, all modes and corners     +0.069 ns
DRC, LVS                              clean (KLayout decks of the kit)
IR drop                               within the engine's 1.5% share
power on the workload                 36.4 mW
cell area                             482,986 um2
wire length                           1.39 m
====================================  =======================================

The project's own checks on this database gave the following results. The
scan shift passed through both chains of 1,826 flip-flops. The clock and
floorplan figures passed (section 2). scripts/clock_slew.tcl found every
clock pin under its slew target but measured the FIFO SRAM's A_CLK 0.795 ns
ahead of the registers on its port, just under the 0.8 ns floor, which stands
in signoff/pending.

The layer-RC correlation (make check-rc-dcmp_engine) failed as below, and the
stage margins of flow/common/stage_margins.tsv held (make
check-margins-dcmp_engine, 0 endpoints failing after any stage). Its clock-tree
and global-route databases are those of the repeated clock-tree stage of
section 1 and the global route that followed it before the run was stopped,
not the ones that led to the routed database.

::

  Estimate             mean  mean abs    worst  over 10%
  placement          -4.28%     4.67%  +29.60%        56
  global_routing     +2.08%     4.66%  -31.96%        73
  rc_correlation: FAIL

6. Sign-off on the final RTL
============================

After the dispatcher change (commit 89a7340), which the engine's bench runs
around it, the whole sign-off was run once more on the same database, on
commit 13b1d13 with ``--record``. It ended as below, with the same slack and
37.8 mW on the workload, whose figure is now 6,434 bytes per 1,000 cycles.

::

  SIGNOFF OPEN dcmp_engine (not signed off): 27 passed; open: electrical; not applicable: frozen, rebuilt, levels, goals, faults, record
