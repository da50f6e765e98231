===========
top-eco-5
===========

1. Run
======

A fifth round of the ECO stage, on the result of top-eco-4, with the stage
of commit 7d1d28c: the routed database read with its constraints less the
wire loads set on nets (ae7ddf1), strings of small buffers thinned to one
size-8 buffer about every 1,000 um of wire, and the SRAM clock trim
measured per port. Run by hand (scratch runner outside the repository, the
same commands and settings as flow/flow.mk's round, the stage's scripts
read from a copy), into a folder of its own, since moved to
build/dcmp_top/eco/round5. The round's session ran with 7 threads, its
detailed routing with 8.

2. The round's own figures
==========================

::

  [INFO FLW-0945] ECO before slow: setup -0.034 ns, hold 0.081 ns
  [INFO FLW-0945] ECO before fast: setup 2.425 ns, hold 0.064 ns
  [INFO FLW-0951] ECO repeats 11 nets over 1800 um with 18 repeaters; ...
  [INFO FLW-0956] ECO makes 11 buffer strings of 4 or more into single nets, removing 94 buffers.
  [INFO FLW-0952] ECO delays 6 clock leaves with 6 buffers.
  [INFO FLW-0954] ECO moves the clock of u_history.g_bank\[0\]...: port leads 0.776 to 0.776 ns, now 0.914 to 0.914 ns.
  [INFO FLW-0954] ECO moves the clock of u_history.g_bank\[1\]...: port leads 0.782 to 0.782 ns, now 0.956 to 0.956 ns.
  [INFO FLW-0954] ECO moves the clock of u_history.g_bank\[2\]...: port leads 0.774 to 0.774 ns, now 0.931 to 0.931 ns.
  [INFO FLW-0954] ECO moves the clock of u_history.g_bank\[5\]...: port leads 0.803 to 0.803 ns, now 0.967 to 0.967 ns.
  [WARNING FLW-0960] ECO leaves the clock of u_history.g_bank\[7\]... with port leads 0.763 to 0.763 ns, outside 0.83 to 0.97 ns.
  [WARNING FLW-0960] (the same for reorder banks 0 to 3: 0.798 to 0.869, 0.801 to 0.933,
                      0.812 to 0.845 and 0.720 to 0.847 ns)
  [INFO FLW-0955] ECO moves 4 SRAM clocks, adding 0 buffers and removing 4.
  [INFO FLW-0938] ECO upsizes 9 drivers for slew and capacitance; 160 pins still over 0.6 ns.
  [INFO FLW-0937] ECO buffers 5 nets that still miss the slew limit beside their drivers.
      final | ... | Resized 73 | ... | WNS 0.303 | ... | 0 under the margin
  [INFO RSZ-0032] Inserted 7 hold buffers.
  [INFO FLW-0940] ECO reroutes 287 nets.
  [INFO FLW-0958] ECO leaves the wire loads of 51 nets out of 5_1_grt.sdc.

The before figures equal top-eco-4's sign-off (-0.034 ns) to the
picosecond. The session's planned figures count the round's new nets by
estimated wire loads only (EST-0027).

Times: the round's session 4 minutes; the detailed routing 38 minutes on
8 threads with one antenna round (13 antenna violations found after the
first pass, none after the second), no violation left; fill, report and
GDS 15 minutes.

3. Sign-off
===========

``signoff run signoff/dcmp_top.toml -j 8 --record`` on the result, with
the folder of this round as build/dcmp_top/eco/results, on the repository
at commit 9c07a4a (testbench of commit 2c550fe; 42 minutes):

::

  FAIL  gatesim      24 of 25 items passed
        fail pending/*: nothing fails under the pending row dcmp_top:gatesim: remove the row
  OPEN  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst eco_repeater_6_2/A 0.8001 ns (at most 0.75)
        (and the same in shift mode)
  OPEN  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.18379 ns (at least 0),
             u_history.g_engine[0].g_head[1].write_register[84]$_DFF_P_/Q to
             u_history.g_bank[7].u_arbiter.request_address[5]$_DFF_PN0_/D;
             54 of 23663 endpoints miss, by 2.865 ns in all
  PASS  drc (main rules), lvs, routing, levels, ir, power, clocks, antenna,
        crossings, equiv, rtl, mutants, bench, coverage and the rest
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL dcmp_top (not signed off): 27 passed; failed: gatesim;
        open: slack, electrical

The gate-level simulation passes all 24 of its runs (12 tests on the
synthesized and the final netlist, from three random starts and all
ones); the check fails only because the pending row of its earlier
failure still stood, and the row was taken out after this run (commit
e4c6f7c). Hold +0.059 ns at the fast corner; typical-corner slew passes
(worst eco_repeater_6_2/A 0.641 ns); IR drop 0.093% VSS and 0.076% VDD;
power 230.6 mW; cell area 1,504,040 um2; 10.36 m of wire and 563,129
vias; clock skew at the ports 0.290 ns at most; coverage 100% and 100%,
mutants 26 of 30 and 17 of 20.

=============================  ===============  ===============  ===============
Figure (sign-off)              top-eco-3        top-eco-4        top-eco-5
=============================  ===============  ===============  ===============
setup, slow corner             -0.107 ns        -0.034 ns        -0.184 ns
endpoints missing setup, TNS   13, -0.42 ns     3, -0.046 ns     54, -2.865 ns
hold, fast corner              +0.044 ns        +0.064 ns        +0.059 ns
slew over 0.75 ns              7 / 0 / 0        7 / 1 / 0        1 / 0 / 0
(slow / typical / fast)
gate-level simulation          pass             fails, seed 2    pass (new bench)
DRC (main rules), LVS          0, clean         0, clean         0, clean
=============================  ===============  ===============  ===============

4. Diagnosis
============

a. The round planned +0.303 ns and sign-off reads -0.184 ns: the gap
   between a round's plan and its sign-off was 0.30 ns in top-eco-4 and is
   0.49 ns here. The misses are history write paths again, from the
   engines' write heads (u_history.g_engine[*].g_head[*]) to the request
   registers of history banks 0, 1, 5, 6 and 7.
b. A scratch STA session (the loading of scripts/clock_slew.tcl, slow
   corner, func mode, the kit's Liberty) timed the 200 worst endpoints of
   this round on both this round's and top-eco-4's databases with their
   sign-off parasitics. Its figures read 0.06 to 0.17 ns worse than
   sign-off's (worst path -0.353 ns here, -0.096 ns in top-eco-4) and are
   used only to compare the two rounds: the 200 endpoints lost 0.207 ns on
   average from top-eco-4 to this round, the history bank 7 request
   registers up to 0.35 ns.
c. On the worst path (write_register[84] of engine 0's second write head
   to request_address[5] of history bank 7, several millimetres round
   the engine cluster) every cell and its place are the same in both rounds, and the
   launch and capture clocks arrive within 3 ps of each other. The data
   arrive 0.253 ns later, in the routed wires of nets whose pins did not
   change: the net of wire60324 (1.34 mm along the north channel) adds
   0.133 ns to the arc into _55134_, and the net of wire64383 (0.9 mm down
   the east side) went from 136 to 196 fF.
d. So the loss comes from the detailed routing of the whole top again
   (runs/top-eco-1.rst, diagnosis b, gives why each round routes every
   net again), which moves long wires by tenths of a nanosecond either way,
   more than the round's repairs themselves. A round's setup margin
   (ECO_SETUP_MARGIN, 0.3 ns) smaller than that spread leaves misses in
   every round. A sixth round with a margin of 0.6 ns was run next to one
   at 0.3 ns (runs/top-eco-6.rst).
e. Slew: only eco_repeater_6_2/A is over the limit (0.800 ns, slow
   corner), the input of a repeater that the third round placed; the
   string thinning of this round cleared detour_west_south_0/A (0.961 ns)
   and the engine input pins.
f. SRAM leads by the round's own measure (the next round's session): history
   banks 1 and 5 at 0.971 and 0.982 ns after routing, against the 0.956 and 0.967
   ns that the round planned; history bank 7 at 0.768 ns and reorder bank 3
   at 0.722 to 0.848 ns, which this round's stage could not move (FLW-0960).
