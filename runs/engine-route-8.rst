================
engine-route-8
================

1. Run
======

The engine of the repaired RTL with the buffers at slow SRAM inputs and
setup repair at a 0.25 ns margin (commit daa3c72), built from an empty build
folder in a fresh clone with ``make finish-dcmp_engine abstract-dcmp_engine``
on six threads, in 50 minutes. Then ``signoff run signoff/dcmp_engine.toml
-j 4 --record``, whole, with the testbench of commit f501200 (33 minutes),
and the engine's own checks on sign-off's extraction: scan shift, clock
slew at every corner and mode, the floorplan and clock report, the
floorplan rules, the stage margins and the layer-RC correlation.

2. Results
==========

The sign-off passed and renewed the engine's rows of runs/signoff.csv::

  SIGNOFF PASS dcmp_engine: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

The table compares the engines of the repaired RTL with engine-route-5,
the engine of the RTL before the repairs.

=================================  ================  ================  ================
Figure                             engine-route-5    engine-route-7    engine-route-8
=================================  ================  ================  ================
synthesized cells                  24,821            26,477            26,477
flow's final report, setup         .                 +0.22 ns          +0.42 ns
setup slack, slow corner           +0.252 ns         -0.014 ns         +0.049 ns
hold slack, fast corner            +0.041 ns         .                 +0.042 ns
SRAM input slew, worst             under limit       0.628 ns          under 0.5952 ns
DRC, LVS                           0, clean          ., clean          0, clean
IR drop, VDD and VSS               0.029%, 0.035%    .                 0.05%, 0.04%
power, workload                    35.7 mW           .                 38.6 mW
wire length                        1.36 m            .                 1.43 m
mutants, all and control           30, 20            .                 30, 20
=================================  ================  ================  ================

The flow's final report reads setup 0.37 ns better than sign-off, whose
slow corner carries 1.12 times the extracted capacitance; the 0.25 ns
margin of the repair left +0.049 ns at sign-off.

The sign-off's worst setup path was not read. The own checks are listed
below.

========================  ======================================================
Check                     Result
========================  ======================================================
scan shift                PASS, 2 chains of 1,915 and 1,916 flip-flops
clock slew                PASS at the slow, typical and fast corners, func and shift
SRAM clock lead           0.885 ns (input FIFO) and 0.981 ns (window), slew 0.047 ns
floorplan rules           PASS
stage margins             PASS, 8,551 endpoints, none failing after a stage passed
layer RC                  FAIL, 2.48% and 2.96% mean absolute error, 2 paths over 10% at each stage
========================  ======================================================

The two paths over 10% at each stage are port paths, scan_in[1] to a
fetch register (-16.15% at placement) and hreq_row[7]'s output (-15.43%
at global route). The floorplan's effective utilization is 58.4%, against
56.5% for the RTL before the repairs by the same measure.

No top holds this engine yet. top-route-12 holds engine-route-7.
