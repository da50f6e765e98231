============
function-2
============

1. Run
======

``signoff run --only lock,design,bench,mutants -j 2`` at both levels on the
RTL of commit d4f7fc7, with the testbench before and after commit e251f94.
The engine's whole sign-off run of engine-route-4 had kept two survivors
of its draw, and the top's draw kept seven.

2. Change
=========

The stress run gained two kinds of groups, both sent while every engine is
idle, so that the dispatch rule gives one packet to each engine:

- four packets of flows 12 to 15, each a literal, a match of 16,383 bytes
  and a match of 2 bytes, so that the last match meets the output limit of
  16,384 bytes exactly and must end the packet with code 3;
- four packets that copy their whole 32-byte near history, followed by four
  packets of other flows that can only wait, with heads at another slot
  modulo 8 or with an empty history. A waiting packet that loaded the near
  history early would spoil the running packet's copy.

The bench now follows each flow's head (the head plus the committed bytes,
modulo 2,048) to place those heads. The bench still has twelve runs, 6.7 s
at the top and 7.2 s at the engine.

3. Results
==========

The mutation scores of the runs are listed below.

===========================  ==================  ==================
Figure                       dcmp_top            dcmp_engine
===========================  ==================  ==================
mutants caught, all          26 of 30            30 of 30
mutants caught, control      17 of 20            20 of 20
survivors before e251f94     15, 17, 19, 23,     16, 102
                             91, 102, 105
survivors after e251f94      the same seven      none
===========================  ==================  ==================

Engine mutant 16 (the code of a match that meets the output limit) gave
code 1 in place of code 3 on the new output-limit group, and engine mutant
102 (u_fetch.stage_free stuck at 1) spoiled stress packet 193.

4. Survivors of the top
=======================

Each survivor was studied in the RTL, and 91 and 105 were also simulated
in all four engines or banks on a scratch copy. The findings are listed
below. None of them was proved formally.

=======  ==========================================  ==============================================
Mutant   Place                                       Finding
=======  ==========================================  ==============================================
15       go pointer compare, dcmp_engine:122         the copy unit starts only while the parse
                                                     pointer is one ahead of the copy pointer, where
                                                     the mutated compare gives the same result
17       clock gate of a fetch-queue entry           with the clock inverted the entry takes its
                                                     data half a cycle early, and no entry is read
                                                     in the cycle that writes it (8 credits, 7
                                                     entries)
19       reset of a read-pointer synchronizer stage  a stale bit after a core reset alone can only
                                                     hold FIFO writes for 3 cycles, before any beat
                                                     can arrive
23       preload rotation index, dcmp_engine_fetch   an index out of range, which Verilator drops,
                                                     so the mutant simulates as the original
91       window re-read in the copy unit             timing only: the re-read returns the held
                                                     bytes, and the workload rose from 6,312 to 6,418
102      preload row write, dcmp_engine_fetch:202    the wrong word is always written again by the
                                                     next row before the stage is marked ready
105      write aging of bank 3's arbiter             latency only: a write may wait behind fetches,
                                                     which stop once the writer's queues fill; the
                                                     workload gave 6,308 against 6,312
=======  ==========================================  ==============================================

Mutants 19, 23, 91 and 105 leave weaknesses. A pointer synchronizer
without reset and an out-of-range select would pass a simulator that does
not model X, and the documents state no copy cycle count and no bound on
history write latency, so the testbench cannot fail on either.

5. Not run
==========

Coverage and the gate-level runs were not repeated with the new stress run
here. They run in each level's whole sign-off.
