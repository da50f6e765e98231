============
function-1
============

1. Run
======

``signoff run --only lock,design,bench,coverage,mutants`` at both levels on
the RTL of commit a6b2b29 with the testbench of commit de47eb4.

2. Results
==========

The figures of the run are listed below.

===========================  ==================  ==================
Figure                       dcmp_top            dcmp_engine
===========================  ==================  ==================
bench runs                   12 of 12 pass       12 of 12 pass
lines, branches covered      99.8%, 99.8%        through the top
mutants caught, all          26 of 30            29 of 30
mutants caught, control      16 of 20            19 of 20
workload figure              6,708               6,708
===========================  ==================  ==================

Before the stress run drove every engine at every head alignment, the top's
draw stood at 25 of 30 (run of commit a6b2b29 with its first testbench). The
dispatch change of the same commit had raised the workload figure from 6,193
to 6,708.

3. Survivors
============

Each survivor of the top's draw was rebuilt in a scratch copy of the RTL and
run through all twelve runs. The findings are listed below.

=======  ==========================================  ==============================================
Mutant   Place                                       Finding
=======  ==========================================  ==============================================
23       preload rotation index, dcmp_engine_fetch   sets a bit above the 64-bit word's index range,
                                                     which Verilator drops, so the mutant simulates
                                                     as the original
103      preload byte write, dcmp_engine_fetch       the wrong byte is always written again by the
                                                     next row, so no output changes
15       go pointer compare, dcmp_engine             differs only while the copy unit cannot start,
                                                     seen in 89,925 cycles with no effect
14       commit as an SRAM access, history arbiter   a commit carries byte mask 0, so the extra
                                                     access writes nothing
19       reset of one pointer synchronizer stage     holds FIFO writes for a few cycles after a core
                                                     reset, not visible at the ports
=======  ==========================================  ==============================================

Mutants 14 and 19 leave a real weakness: a commit that wrote through a
non-zero mask, or a pointer synchronizer without reset, would pass the
testbench. The reset-sweep run cannot show the Gray-pointer hazard of review
row 13 either, because RTL simulation has no metastability.
