===========
top-eco-4
===========

1. Run
======

A fourth round of the ECO stage, on the result of top-eco-3, with the
stage of commit 0828da9: the third round's repairs and the strings of
small buffers on critical nets made into single nets. Run by hand
(scratch runner outside the repository, the same commands as
flow/flow.mk's round) with 7 threads, into a folder of its own, since
moved to build/dcmp_top/eco/round4; the detailed routing shared the
machine with another round and a sign-off run for most of its time.

The stage's script was edited while the round's session was reading it
(the change of commit 876a89f). The session had read the stage of commit
0828da9 up to its last part, wrote the global routing stage's database
and constraints, and then stopped on the new line that drops the wire
loads from the written constraints (``invalid command name
"eco_drop_net_loads"``). The database is whole; its constraints carry the
wire loads of 112 nets (the round's and the third round's new nets),
which the flow's later stages of the round read and sign-off does not
(sign-off reads flow/dcmp_top/dcmp_top.sdc). The next round takes them off
as it reads them (FLW-0957).

Times: the round's session 5 minutes, the detailed routing 92 minutes on
7 threads with four antenna rounds, no violation left; fill, report and
GDS 16 minutes.

2. The round's own figures
==========================

::

  [INFO FLW-0945] ECO before slow: setup -0.107 ns, hold 0.044 ns
  [INFO FLW-0945] ECO before fast: setup 2.433 ns, hold 0.056 ns
  [INFO FLW-0951] ECO repeats 12 nets over 1800 um with 18 repeaters; ...
  [INFO FLW-0956] ECO makes 11 buffer strings of 4 or more into single nets, removing 99 buffers.
  [INFO FLW-0952] ECO delays 0 clock leaves with 0 buffers.
  [INFO FLW-0955] ECO delays 0 SRAM clocks with 0 buffers.
  [INFO FLW-0938] ECO upsizes 11 drivers for slew and capacitance; 172 pins still over 0.6 ns.
  [INFO FLW-0937] ECO buffers 11 nets that still miss the slew limit beside their drivers.
      final | ... | Resized 9 | ... | WNS 0.262 | ... | 8 under the margin
  [INFO RSZ-0032] Inserted 32 hold buffers.
  [INFO FLW-0940] ECO reroutes 173 nets.

The before figures equal top-eco-3's sign-off (-0.107 ns) to the
picosecond, as in the earlier rounds.

3. Sign-off
===========

``signoff run signoff/dcmp_top.toml -j 8 --record`` on the result, with
the folder of this round as build/dcmp_top/eco/results (36 minutes):

::

  FAIL  gatesim      12 of 24 items passed
        fail final/test=workload: fails from seed2: %Error: dcmp_engine_queue.sv:62:
             Assertion failed in dcmp_tb.dut.u_u_engine0.u_fifo.u_boundary: 'assert' failed.
        (the same for the other 11 tests, all at 4 ns)
  OPEN  electrical   15 of 19 items passed
        fail slew/func/slow_1p08V_125C: 7 pins over; worst detour_west_south_0/A 0.9605 ns
             (at most 0.75), u_history.g_return[0].g_strip[1].response[56]$_DFF_P_/D 0.8572 ns
        fail slew/func/typ_1p20V_25C: 1 pins over; worst detour_west_south_0/A 0.8154 ns
        (and the same in shift mode)
  OPEN  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.033761 ns (at least 0),
             u_history.g_engine[2].g_head[0].write_head_valid$_DFF_PN0_/Q to
             u_history.g_bank[3].u_arbiter.request_data[25]$_DFF_P_/D;
             3 of 23663 endpoints miss, by 0.04612 ns in all
  PASS  drc (main rules), lvs, routing, levels, ir, power, clocks, antenna,
        crossings, equiv, rtl, mutants, bench, coverage and the rest
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL dcmp_top (not signed off): 27 passed; failed: gatesim;
        open: slack, electrical

Hold +0.081 ns at the slow corner and +0.064 ns at the fast corner; fast
setup +2.429 ns; IR drop 0.093% VSS and 0.076% VDD; power 230.64 mW; cell
area 1,503,300 um2; 10.37 m of wire and 563,352 vias.

Own checks on this run's parasitics (scratch runner, the commands of
``make checks`` with this run's folders): scan shift PASS (11 chains),
TopMetal2 spacing PASS, stage margins PASS, floorplan report PASS (SRAM
leads 0.801 to 0.932 ns, channels, keep-out); flat timing FAIL at the slow
corner in func mode (-0.214 ns inside the top), PASS in the other three
runs (hold +0.020 ns at the fast corner; across the engine boundary
+0.561 ns of setup); clock slew FAIL at the slow corner on five SRAM
ports' leads (0.754 to 0.783 ns by their own registers), PASS at the
typical and fast corners; layer-RC correlation FAIL, mean error 4.79% at
placement and 3.37% at global route (61 and 10 paths over 10%).

=============================  ===============  ===============  ===============
Figure (sign-off)              top-eco-2        top-eco-3        top-eco-4
=============================  ===============  ===============  ===============
setup, slow corner             -0.567 ns        -0.107 ns        -0.034 ns
endpoints missing setup, TNS   149, -25.55 ns   13, -0.42 ns     3, -0.046 ns
hold, fast corner              +0.063 ns        +0.044 ns        +0.064 ns
slew over 0.75 ns              24 / 11 / 8      7 / 0 / 0        7 / 1 / 0
(slow / typical / fast)
gate-level simulation          pass             pass             fails, seed 2
DRC (main rules), LVS          0, clean         0, clean         0, clean
=============================  ===============  ===============  ===============

4. Diagnosis
============

a. Setup went from -0.107 ns at 13 endpoints to -0.034 ns at 3 (TNS
   -0.046 ns); the worst is a history write path again
   (u_history.g_engine[2].g_head[0].write_head_valid to
   u_history.g_bank[3].u_arbiter.request_data[25]). The round planned
   +0.262 ns.
b. The ECO sessions of rounds 4 and 5 did not time every net on its
   extracted wire. A round sets a wire load (set_load) on each net that it
   makes, as an estimate, and the flow writes it into the constraints of
   its later stages (81 nets in top-eco-3's 6_final.sdc, 112 in this
   round's). The next round reads those constraints, and set_load on a net
   overrides the extracted parasitics: on this database the slew at
   detour_west_south_0/A read 0.961 ns with the SPEF alone, 0.034 ns after
   set_load 0 and 0.142 ns after set_load 0.3 pF (scratch session with
   sign-off's slow parasitics). So this round saw top-eco-3's repeater
   nets with their estimated capacitance and no resistance, and missed
   eco_repeater_29_2/A (0.797 ns at sign-off). Commit 876a89f tried to
   take the loads off with set_load 0, which made those nets ideal: a
   fifth round started on this database read +0.016 ns of setup where
   sign-off reads -0.034 ns, and stopped in write_sdc (signal 11, a pin of
   a destroyed net still in the constraints); it was not used. The stage
   now reads the database with a copy of its constraints that leaves the
   net loads out, and never destroys a net that carries one.
c. Slew: 7 pins at the slow corner and 1 at the typical corner. The worst,
   detour_west_south_0/A (0.961 ns), ends a string of buffers that this
   round made into one net (eco_chain_5_net, 630 fF, about 3.3 mm by its
   capacitance):
   the string's buffers were a net's repeaters, not a waste. The stage now
   keeps the first buffer and one about every ECO_REPEATER_SPACING of wire
   in a string, taken to size 8, and removes the rest.
d. Gate-level simulation: the final netlist fails every test from the
   random start state of seed 2 (sign-off runs seeds 1, 2, 3 and all
   ones): at 4 ns, before the reset ends, an assertion of
   dcmp_engine_queue in u_engine0 fires. The sign-off's simulation binary
   of top-eco-3, whose gate-level run passed, fails the same way from seed
   11 (u_engine1's output queue), and this round's passes seeds 11, 12 and
   13 (both run by hand with the control test), so the failure comes with the random start state, not with this
   round's changes; equivalence and the netlist-against-RTL check pass.
   The engine takes the top's synchronized reset (u_core_reset through
   the scan mux _34808_). When that register starts at 0 and the engine's
   own reset synchronizer starts released, the bench's reset at 0.5 ns
   makes no falling edge at the engine, whose synchronizer, modelled with
   an edge-triggered asynchronous reset, then stays released until the
   first clock edge: the queue's assertions, held off only while the
   synchronized reset is low, see the random start state. In silicon the
   asynchronous reset acts on its level. Not fixed: the fix is in the RTL
   (a synchronized reset that follows the raw reset's level, or
   assertions held off by the raw reset) or in the bench, and needs its
   own runs; listed in signoff/pending as dcmp_top:gatesim.
e. Own checks on this run's parasitics: the floorplan report's SRAM
   leads pass (0.801 to 0.932 ns), but scripts/clock_slew.tcl, which
   takes for each SRAM port only the registers of that port, reads five
   ports under 0.8 ns at the slow corner (history banks 0, 1, 2 and 7 at
   0.767 to 0.783 ns, u_reorder bank 3 port B at 0.754 ns): the third
   round's trim, one size-2 buffer at a time by the floorplan report's
   measure, went past the window on banks 0 to 2. The stage of commit
   7d1d28c measures each port as that check does (0.776, 0.782 and
   0.774 ns on this database against the check's 0.776, 0.783 and
   0.778 ns) and holds the lead in 0.83 to 0.97 ns; its trial on this
   database takes banks 0, 1 and 2 to 0.914, 0.956 and 0.931 ns by taking
   off one lead buffer of the third round each. History bank 7 and
   u_reorder bank 3 port B have no such buffer and stay under 0.8 ns.
f. Trial of the stage of commit ae7ddf1 with that trim (ECO_ROUTE = none,
   on this database): before -0.034 ns, as sign-off; 18 repeaters on 11
   nets, 11 buffer strings thinned (94 buffers removed), 6 clock leaves
   delayed, 4 SRAM clocks moved; planned +0.303 ns of setup and +0.081 ns
   of hold at the fast corner. The same stage was then run with
   ECO_ROUTE = flow up to the database that it writes for the flow's
   detailed routing (287 nets to route again, the wire loads of 51 nets
   left out of the written constraints, write_sdc whole); the detailed
   routing of that fifth round has not been run.
