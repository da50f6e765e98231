===========
top-eco-3
===========

1. Run
======

A third round of the ECO stage, on the result of top-eco-2, with the stage
of commit 8b3f9e6 (flow/common/eco.tcl and the new eco_wires.tcl): after
the extraction it puts repeaters along the long routed nets of critical
paths and of slew misses, delays clock leaves whose registers miss setup
where their own outputs and hold leave room, and delays the clocks of
SRAMs that lead their registers by more than 0.95 ns; then the sizing,
slew and hold repairs of the earlier rounds, and the flow's detailed
routing of every signal net from the round's global routes. The round was
run by hand (scratch runner outside the repository, the same commands as
flow/flow.mk's round) with 7 threads, into a folder of its own, since moved
to build/dcmp_top/eco/round3. The strings of buffers that commit 0828da9
makes into single nets were not part of this round.

The first start of this round stopped in its own session: the stage's
script was edited while the session was reading it, and the session read
a line that needed a setting its runner did not give. The run was started
again with the setting; the record is of the second start.

Times: the round's session 4 minutes, the detailed routing 71 minutes on
7 threads (two antenna rounds, no violation left), fill, report and GDS 20
minutes.

2. The round's own figures
==========================

::

  [INFO FLW-0945] ECO before slow: setup -0.567 ns, hold 0.165 ns
  [INFO FLW-0945] ECO before fast: setup 2.442 ns, hold 0.063 ns
  [INFO FLW-0951] ECO repeats 31 nets over 1800 um with 50 repeaters; 0 nets
                  whose wire graph did not reach every load were left:
  [INFO FLW-0952] ECO delays 23 clock leaves with 36 buffers.
  [INFO FLW-0954] ECO delays the clock of u_history.g_bank\[0\]...u_macro: lead 1.095 ns, now 0.860 ns.
  [INFO FLW-0954] ECO delays the clock of u_history.g_bank\[1\]...u_macro: lead 0.998 ns, now 0.861 ns.
  [INFO FLW-0954] ECO delays the clock of u_history.g_bank\[2\]...u_macro: lead 0.980 ns, now 0.843 ns.
  [INFO FLW-0954] ECO delays the clock of u_history.g_bank\[4\]...u_macro: lead 1.134 ns, now 0.899 ns.
  [INFO FLW-0954] ECO delays the clock of u_history.g_bank\[5\]...u_macro: lead 1.006 ns, now 0.868 ns.
  [INFO FLW-0938] ECO upsizes 18 drivers for slew and capacitance; 184 pins still over 0.6 ns.
  [INFO FLW-0937] ECO buffers 8 nets that still miss the slew limit beside their drivers.
      final | ... | Resized 170 | ... | WNS 0.299 | ... (setup, margin 0.3 ns)
  [INFO RSZ-0032] Inserted 87 hold buffers.
  [INFO FLW-0940] ECO reroutes 694 nets.

The repeaters' nets and the chains' nets have no extracted wires in the
session; each carries the wire capacitance of its share of the old route
by set_load (the 'signal' row of flow/common/layer_rc.tsv, 0.193 fF/um),
and no wire resistance.

3. Sign-off
===========

The whole sign-off run on the result, ``signoff run signoff/dcmp_top.toml
-j 6 --out build/signoff/dcmp_top.eco3`` (without ``--record``):

::

  OPEN  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 7 pins over; worst eco_repeater_29_2/A 0.7965 ns
             (at most 0.75), u_engine1/hrsp_data[30] 0.7595 ns (at most 0.75)
        fail slew/shift/slow_1p08V_125C: the same 7 pins
  OPEN  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.10667 ns (at least 0),
             u_history.g_engine[0].g_head[1].write_head_valid$_DFF_PN0_/Q to
             u_history.g_bank[7].u_arbiter.request_address[5]$_DFF_PN0_/D;
             13 of 23663 endpoints miss, by 0.4196 ns in all
  PASS  drc (main rules), lvs, routing, levels, ir, power, clocks,
        antenna, crossings, gatesim, mutants and the rest
  FAIL  record       15 of 16 items passed
        fail setup_slack_ns: -0.10667, recorded as -0.56653 (within 0.17)
  SIGNOFF FAIL dcmp_top (not signed off): 28 passed; failed: record;
        open: slack, electrical

The record check compares with top-eco-2's figures in runs/signoff.csv;
this run was made without ``--record``. Hold +0.044 ns (fast corner),
power 230.62 mW, cell area 1,502,700 um2 (top-eco-2: 1,497,400).

=============================  ===============  ===============
Figure (sign-off)              top-eco-2        top-eco-3
=============================  ===============  ===============
setup, slow corner             -0.567 ns        -0.107 ns
endpoints missing setup, TNS   149, -25.55 ns   13, -0.42 ns
hold, fast corner              +0.063 ns        +0.044 ns
slew over 0.75 ns              24 / 11 / 8      7 / 0 / 0
(slow / typical / fast)
DRC (main rules), LVS          0, clean         0, clean
SRAM clock leads (own check)   0.809 to 1.134   0.803 to 0.931
=============================  ===============  ===============

Own check on this run's parasitics: the SRAM clock leads of the floorplan
report (scripts/clock_floorplan_report.tcl) all pass, 0.803 to 0.931 ns
(history banks 0, 4 and 5 were 1.063, 1.134 and 1.006 ns in top-eco-2),
with slew under 0.04 ns; channels and keep-out pass.

4. Diagnosis
============

a. Setup went from -0.567 ns at 149 endpoints (TNS -25.55 ns) to -0.107 ns
   at 13 endpoints (TNS -0.42 ns). The round planned +0.299 ns, so routing
   and the parts of the new nets that the session did not see cost
   0.41 ns on the worst path, against 0.87 ns in top-eco-2.
b. The worst path is again a history write path, from
   u_history.g_engine[0].g_head[1].write_head_valid round the cluster by
   both columns to u_history.g_bank[7].u_arbiter.request_address[5]. It
   still crosses a string of four buffers (wire63312 to wire63315) and two
   more (wire59093, wire59094), and its capture clock comes 0.32 ns before
   its launch clock.
c. Slew: 7 pins at the slow corner, none at the typical and fast corners.
   The worst is the input of one of the round's own repeaters
   (eco_repeater_29_2/A, 0.797 ns): its part of the route was measured
   on the old wire, not on the route that the router took.
d. The next round (top-eco-4) adds the buffer strings of commit 0828da9.
