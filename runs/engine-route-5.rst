================
engine-route-5
================

1. Run
======

The engine with size-4 port buffers (commit b1f8afd) and its layer RC from
its own table (commit 7fad680, values unchanged), built from an empty
build folder in a fresh clone with ``make abstract-dcmp_engine`` on six
threads. Then ``signoff run signoff/dcmp_engine.toml -j 4``, whole, and
again with ``--record`` on the same layout, and the engine's layer-RC,
stage-margin and clock checks with sign-off's extraction.

Before the change, the same clone at commit 46019e3 had rebuilt the engine
bit for bit: its 6_final.odb had the same MD5 sum as engine-route-4's.

2. Results
==========

The first sign-off run failed on its record check alone, because the
layout had changed on purpose::

  FAIL  record       15 of 16 items passed, 0 s
        fail excepted_endpoints: 1242, recorded as 1234 (within 0.02)
  SIGNOFF FAIL dcmp_engine (not signed off): 27 passed; failed: record

The run with ``--record`` renewed the engine's rows of runs/signoff.csv::

  SIGNOFF PASS dcmp_engine: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

The table compares the runs.

=================================  ==================  ==================
Figure                             engine-route-4      engine-route-5
=================================  ==================  ==================
setup slack, slow corner           +0.218 ns           +0.252 ns
hold slack, fast corner            +0.039 ns           +0.041 ns
DRC, LVS                           0, clean            0, clean
IR drop, worst rail                0.108%              0.035%
power, workload                    35.7 mW             35.7 mW
placed cells                       .                   30,690
mutants, coverage                  100%, 100%          100%, 100%
clock insertion, min/mean/max      1.487/1.679/1.765   1.487/1.695/1.790 ns
SRAM clock lead                    0.926 to 0.940 ns   0.938 to 0.951 ns
=================================  ==================  ==================

The IR drop's worst point moved: engine-route-4's was VSS at a clock buffer
at (148.6, 669.4) um with 1.3 mV, and engine-route-5's is VSS at another
clock buffer at (538.8, 102.4) um with 0.42 mV. The cause of the difference
was not traced.

The stage margins held: 8,186 endpoints, none failing at sign-off after
passing a stage with its margin. The clock report passed.

3. Layer RC
===========

The correlation over the worst 2,000 paths improved but still misses its
limit of 10% on single paths.

==============  ======================  ======================
Estimate        engine-route-4          engine-route-5
==============  ======================  ======================
placement       2.34%, 16 over 10%      1.86%, 7 over 10%
global route    2.09%, 17 over 10%      2.12%, 11 over 10%
worst           +22.97%, -19.49%        +42.45%, +42.14%
==============  ======================  ======================

All 13 paths over 10% are port paths. The worst is the scan chain's last
flip-flop, a size-1 scan flip-flop that drives about 600 um of wire to
scan_out[0]'s buffer: 0.113 pF extracted, 0.200 pF in both estimates, since
the wire runs alone on the upper layers. The output registers of rob\_\*
now drive their size-4 port buffers from size-1 flip-flops over 30 to 55
fF, where the estimates differ by a third either way. layer_rc stays in
signoff/pending with these figures.

4. Not run
==========

The scan shift simulation and the flat timing need the top and were not
run on this engine. Its views feed the top's build, which was still running
when this record was written.
