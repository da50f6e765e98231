================
engine-route-9
================

1. Run
======

The engine of commit bb30ce9, whose copy from the flow's history fetches
each history row once and continues across length nibbles and matches of
the same offset, with the flow of engine-route-8 unchanged.
``make abstract-dcmp_engine`` in the clone of top-route-15 on six threads,
from synthesis, in about 30 minutes. Then ``signoff run
signoff/dcmp_engine.toml -j 4 --record``, whole, with the testbench of
commit e7b47d3 (25 minutes), and the engine's own checks on sign-off's
extraction: scan shift, clock slew at every corner and mode, the floorplan
and clock report, the floorplan rules, the stage margins and the layer-RC
correlation.

2. Results
==========

The sign-off passed and renewed the engine's rows of runs/signoff.csv::

  SIGNOFF PASS dcmp_engine: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

The table compares it with engine-route-8, the engine of the RTL before
commit bb30ce9.

=================================  ================  ================
Figure                             engine-route-8    engine-route-9
=================================  ================  ================
synthesized cells                  26,477            26,524
flow's final report, setup         +0.42 ns          +0.32 ns
setup slack, slow corner           +0.049 ns         +0.528 ns
hold slack, fast corner            +0.042 ns         +0.040 ns
DRC, LVS                           0, clean          0, clean
IR drop, VDD and VSS               0.05%, 0.04%      0.048%, 0.042%
power, workload                    38.6 mW           39.0 mW
wire length                        1.43 m            1.46 m
cell area                          511,773 um2       513,880 um2
mutants, all and control           30, 20            30, 20
coverage, lines and branches       100%, 100%        100%, 100%
=================================  ================  ================

The sign-off's setup slack rose by 0.48 ns with a 0.10 ns lower figure in
the flow's own report. The sign-off's worst setup path was not read, so
the cause of the gain is not known.

The own checks are listed below.

========================  ======================================================
Check                     Result
========================  ======================================================
scan shift                PASS, 2 chains of 1,923 flip-flops each
clock slew                PASS at the slow, typical and fast corners, func and shift
SRAM clock lead           0.944 ns on both window ports (242 registers), slew 0.047 ns
floorplan rules           PASS, starting utilization 56.5% by the rules' measure
stage margins             PASS, 8,580 endpoints, none failing after a stage passed
layer RC                  FAIL, 1.56% and 2.53% mean absolute error, 5 and 4 paths over 10%
========================  ======================================================

The worst layer-RC path at both stages is the hreq_valid output port path
(u_fetch.hreq_valid to hreq_valid, 1.298 ns at sign-off, 1.623 ns and
1.603 ns estimated, +25.0% and +23.5%). The floorplan stage reports an
effective utilization of 58.6% (IFP-0104), against 56.5% by the floorplan
rules' measure, which leaves out the synthesis buffers.

The top of top-route-16 holds this engine.
