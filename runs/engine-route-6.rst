================
engine-route-6
================

1. Run
======

The first engine of the repaired RTL: the parser's code 2 at a cut length
field, the copy unit's reservations and continued copies, and the history
crossbar's second far write register (the crossbar lies in the top). The
engine was built from an empty build folder in a clone of the RTL branches
merged (same RTL and flow content as commit e97161d) with ``make
finish-dcmp_engine`` on six threads, in 45 minutes. Then ``signoff run
signoff/dcmp_engine.toml -j 4 --record`` with the testbench of commit
e97161d, before the mutant tests of commit 727ac08.

2. Results
==========

The sign-off failed on the slew of three SRAM inputs at the slow corner::

  FAIL  electrical   17 of 19 items passed, 388 s
        fail slew/func/slow_1p08V_125C: 3 pins over; worst u_fifo.u_sram.u_macro/A_ADDR[1] 0.6532 ns (at most 0.5952), u_window.u_sram.u_macro/A_ADDR[2] 0.6194 ns (at most 0.5952)
  SIGNOFF FAIL dcmp_engine (not signed off): 26 passed; failed: electrical

The third pin was u_fifo's B_MEN at 0.6000 ns. A_ADDR[1] and B_MEN of the
input FIFO are each driven by a buf_2 of the placement's repair at the
engine's west edge, 430 um from the macro, with 0.150 and 0.139 pF. The
flow repairs slew with a margin of 20% only after the tree
(flow/dcmp_engine/post_cts.tcl); the repairs at placement and global route
had none, and the routed wires with sign-off's 1.12 times the extracted
capacitance came out over the SRAM's limit of 0.5952 ns. engine-route-5,
with the frozen RTL, had no such net. Commit 1c70ac5 sets SLEW_MARGIN and
CAP_MARGIN to 20 for the engine, as the top has 30 and 20 (engine-route-7).

Every other check passed. The table compares the run with engine-route-5.

=================================  ==================  ==================
Figure                             engine-route-5      engine-route-6
=================================  ==================  ==================
synthesized cells                  24,823              26,477
setup slack, slow corner           +0.252 ns           +0.211 ns
hold slack, fast corner            +0.041 ns           +0.029 ns
flow's final report, setup         .                   +0.19 ns
power, workload                    35.7 mW             38.6 mW
wire length                        .                   1.43 m
mutants, all and control           30, 20              30, 17
=================================  ==================  ==================

The mutant survivors 95, 106 and 110 of the copy unit change only the rate
of a copy; the window copy-rate phase of the history run (commit caa2a18)
catches them.
