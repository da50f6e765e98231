================
engine-route-4
================

1. Run
======

The engine (RTL of commit d4f7fc7, flow of commit d494421) was rebuilt
from an empty build folder with ``make finish-dcmp_engine`` on six
threads, then ``signoff run signoff/dcmp_engine.toml -j 6 --record`` was
run whole on the result, in both modes at every corner, and the engine's
half of ``make checks``. The flow took 39 minutes from synthesis to GDS and
the sign-off run 21, of which DRC took 20.

The engine's RTL and flow are those of engine-route-3, apart from the
write heads of d4f7fc7, which are top logic. The rebuild repeats that run's
timing figures to the picosecond, so the thread count pins the result.

2. Results
==========

::

  PASS  slack        39 of 39 items passed, 116 s
  PASS  drc          3 of 3 items passed, 1254 s
  PASS  mutants      2 of 2 items passed, 786 s
        note: survivor 16 (all): rtl/dcmp_engine_parser.sv:389: ...
        note: survivor 102 (control): rtl/dcmp_engine_fetch.sv:183: u_fetch.stage_free stuck at 1
  SIGNOFF PASS dcmp_engine: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The table compares the run with engine-route-3.

=================================  ==================  ==================
Figure                             engine-route-3      engine-route-4
=================================  ==================  ==================
verdict                            PASS, 28 checks     PASS, 28 checks
setup slack, slow corner           +0.218 ns           +0.218 ns
hold slack, fast corner            +0.039 ns           +0.039 ns
hold slack, slow corner            .                   +0.238 ns
DRC, LVS                           0, clean            0, clean
IR drop (VSS, VDD)                 0.108%, 0.038%      0.108%, 0.038%
power, workload                    37.7 mW             35.7 mW
synthesized cells                  24,821              24,821
utilization                        58.9%               58.9%
clock insertion, min/mean/max      1.487/1.679/1.765   1.487/1.679/1.765 ns
SRAM clock lead, clock_slew.tcl    0.926 to 0.940 ns   0.926 to 0.940 ns
=================================  ==================  ==================

Power follows the workload's activity, which comes from the top's bench
and changed with the top logic of d4f7fc7.

3. Own checks
=============

The engine's parts of ``make checks`` were run on this database with the
sign-off run's extracted parasitics. The scan shift simulation passed
through both chains (1,826 flip-flops each, 2,082 shift cycles), the clock
slew check passed in both modes at the slow, typical and fast corners
(worst 0.096 ns at a leaf buffer), the stage margins held (8,186 endpoints,
none failing at sign-off after passing a stage with its margin), and the
clock report passed (SRAM clock pins 0.982 to 0.983 ns ahead of the mean
of the registers that they exchange data with, slew 0.046 ns). The layer-RC
correlation failed as before: mean -1.45% at placement and -0.65% at
global route, but 16 and 17 short port paths over 10% (worst +22.97% and
-19.49%), which stays in signoff/pending as layer_rc.

4. Not done
===========

The sign-off run's mutation check kept two survivors, 16 and 102; a
stronger testbench for them is work of its own.
