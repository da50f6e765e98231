================
engine-route-7
================

1. Run
======

The engine of the repaired RTL with slew and capacitance repair at a 20%
margin at placement and global route (commit 1c70ac5), built from an empty
build folder in a fresh clone with ``make eco-dcmp_top`` on six threads,
which went on to the top (top-route-12). The engine's views were written by
the abstract stage of commit 8019c52, one session per corner on that
corner's scaled extraction. Then ``signoff run signoff/dcmp_engine.toml -j 4
--record`` with the testbench of commit f501200. The run was stopped after
20 of its checks, once two had failed, to free its cores for engine-route-8.

2. Results
==========

The margin did not clear the SRAM inputs, and setup missed at the slow
corner::

  FAIL  electrical   17 of 19 items passed, 376 s
        fail slew/func/slow_1p08V_125C: 2 pins over; worst u_window.u_sram.u_macro/A_ADDR[2] 0.6279 ns (at most 0.5952), u_fifo.u_sram.u_macro/B_MEN 0.6059 ns (at most 0.5952)
  FAIL  slack        38 of 39 items passed, 376 s
        fail setup/func/slow_1p08V_125C: -0.014488 ns (at least 0), u_copy.stage2[73]$_DFF_P_/Q to u_copy.near[2][2]$_DFFE_PP_/D; 2 of 7770 endpoints miss, by 0.02759 ns in all

The flow's final report read +0.22 ns of setup and no slew violation, on
its own extraction at nominal capacitance.

The two slew misses have different causes. A_ADDR[2] of the window SRAM is
driven by an o21ai_1 only 52 um away with 0.020 pF, but that gate's input
A2 has 0.95 ns of slew, so its output reads 0.47 ns at nominal capacitance
and 0.63 ns at the pin with sign-off's. On the tree database the placement
estimate already read 0.656 ns at that pin after the margin's repair, which
did not mend it. B_MEN of the input FIFO is driven by a buf_2 at the
engine's west edge across 400 um (0.140 pF), estimated at 0.41 ns.

Commit daa3c72 puts a size-4 buffer at each SRAM input pin whose estimated
slew is over 0.30 ns or whose net spans more than 150 um, after the tree's
slew repair (flow/common/sram_inputs.tcl), and gives the engine's setup
repair a margin of 0.25 ns, the difference between the flow's final report
and sign-off here. Run on this engine's tree database in a scratch session,
the step buffered 97 pins and brought the three pins of engine-route-6 and
-7 under 0.09 ns, with the worst estimated setup slack unchanged at +0.01 ns
(engine-route-8).

The checks that ran before the stop passed, LVS and the bench with the
mutant tests of commits caa2a18 to 727ac08 among them. DRC, the gate-level
simulation, mutants, IR drop and power were not run.

The top of top-route-12 holds this engine's views.
