===========
top-eco-2
===========

1. Run
======

A second round of the ECO stage, on the result of top-eco-1. The stage of
commit bfcf6f4 (flow/common/eco.tcl: a setup margin of 0.3 ns,
``ECO_SETUP_MARGIN``, and a size-16 buffer beside each driver still over
the slew limit after upsizing) was run by hand with ``ECO_ROUTE = flow`` on
7 threads, reading top-eco-1's final database, into a folder of its own;
the flow's detailed routing, fill, report and GDS followed there, beside
top-eco-1's sign-off run. The two rounds are now one stage with
``ECO_ROUNDS = 2`` (flow/flow.mk), and the folders were moved to
build/dcmp_top/eco/round1 and round2. A clean ``make`` runs both rounds
with the stage of commit bfcf6f4, so its first round differs from
top-eco-1's (commit 130c269), which had neither change; that has not been
run. The round's session took 2 minutes, the detailed routing 62 minutes
on 7 threads (three antenna rounds, 39 diodes) and the report and GDS 15.

2. Results
==========

::

  [INFO FLW-0945] ECO before slow: setup -0.533 ns, hold 0.176 ns
  [INFO FLW-0945] ECO before fast: setup 2.440 ns, hold -0.036 ns
  [INFO FLW-0946] ECO before: 0 clock pins over 0.15 ns.
  [INFO FLW-0938] ECO upsizes 55 drivers for slew and capacitance; 381 pins still over 0.6 ns.
  [INFO FLW-0937] ECO buffers 96 nets that still miss the slew limit beside their drivers.
      final | ... | Resized 145 | ... | WNS 0.301 | ... (setup, margin 0.3 ns)
  [INFO RSZ-0032] Inserted 35 hold buffers.
  [INFO FLW-0940] ECO reroutes 687 nets.
  [INFO FLW-0939] ECO leaves the wires of 74545 nets to the flow's detailed routing.

The router ended with no violation. ``signoff run signoff/dcmp_top.toml
-j 12 --out build/signoff/dcmp_top.eco2`` on the result, without
``--record`` (40 minutes):

::

  OPEN  electrical   13 of 19 items passed
        fail slew/func/slow_1p08V_125C: 24 pins over; worst _31848_/A 1.261 ns (at most 0.75),
             ANTENNA_484/A 1.261 ns (at most 0.75)
        fail slew/func/typ_1p20V_25C: 11 pins over; ...
        fail slew/func/fast_1p32V_m40C: 8 pins over; ...
  OPEN  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.56653 ns (at least 0), u_dispatch.pending[0]$_DFFE_PN0P_/Q
             to u_dispatch.taken_bytes[5]$_DFF_PN0_/D; 149 of 23663 endpoints miss, by 25.55 ns in all
  PASS  clocks       16 of 16 items passed
  PASS  lvs, drc (main rules), routing, levels, ir, power, antenna, crossings and the rest
  FAIL  record       15 of 16 items passed
        fail excepted_endpoints: 4938, recorded as 4934 (within 0.02)
  SIGNOFF FAIL dcmp_top (not signed off): 28 passed; failed: record; open: slack, electrical

=============================  ===============  ===============  ===============
Figure (sign-off)              top-route-5      top-eco-1        top-eco-2
=============================  ===============  ===============  ===============
setup, slow corner             -0.669 ns        -0.533 ns        -0.567 ns
endpoints missing setup, TNS   490, -129.3 ns   322, -55.75 ns   149, -25.55 ns
hold, fast corner              -0.069 ns        -0.036 ns        +0.063 ns
clock slew over 150 ps         12 pins          none             none
slew over 0.75 ns, slow        96 pins          40 pins          24 pins
DRC (main rules), LVS          0, clean         0, clean         0, clean
power, workload                87.3 mW          230.4 mW         230.5 mW
=============================  ===============  ===============  ===============

The record check compares the run's figures with runs/signoff.csv, which
top-eco-1's run wrote; a run with ``--record`` on this database is owed.

3. Own checks
=============

With this run's parasitics (scratch runner outside the repository, the
same commands as ``make checks`` with the folder of this run): scan shift
PASS (11 chains), TopMetal2 spacing PASS, stage margins PASS at every
stage; flat timing FAIL at the slow corner in func mode (-0.703 ns inside
the top), PASS in the other three runs (hold +0.020 ns at the fast
corner; across the engine boundary +0.520 ns setup and +0.159 ns hold);
floorplan report FAIL on the SRAM clock leads of history banks 0, 4 and 5
(1.063, 1.134 and 1.006 ns), channels and keep-out PASS; clock slew FAIL
at the slow corner on the SRAM clock pins outside the lead, PASS at the
typical and fast corners; layer-RC correlation FAIL, mean error 5.88% at
placement and 3.45% at global route (240 and 16 paths over 10%).

4. Diagnosis
============

a. The second round met setup on the wires that it read with its 0.3 ns
   margin (+0.301 ns), and routing every net again took the worst path to
   -0.567 ns: 0.87 ns, more than the margin. The long channel nets of the
   dispatcher's commit path come back on other routes each time the
   router starts from the global routes, so sizing on one routing does not
   hold for the next. The history write paths, 311 of top-eco-1's failing
   endpoints, gained most: 149 endpoints fail now.

b. Hold passes at every corner, and the clocks check too.

c. Slew: the buffers beside the drivers that stayed over the limit took
   the misses from 40 to 24 and the worst from 1.98 to 1.26 ns; those left
   are on nets that the round did not see over 0.6 ns on the old wires.

d. What closes setup is the commit path's placement (top-route-9 met setup
   after the tree with the dispatcher's commit registers beside the flow
   table, and crowded global routing), or the RTL pre-pick per row, not
   another round of sizing.

5. Diagnosis read again
=======================

Reading the sign-off paths of this run (build/signoff/dcmp_top/timing,
func, slow corner) against the round's own figures changes diagnosis a:

- The worst path, u_dispatch.pending[0] to u_dispatch.taken_bytes[5],
  crosses eco_slew_buffer_37, one of this round's size-16 buffers beside a
  driver. Its net carries 654 fF of wire, 2.9 mm round the engine cluster
  from the north-east corner to _31848_ in the south channel: 1.09 ns on
  _31848_, with 1.26 ns of slew at its input. The round could not see that
  wire: a net that a session makes after reading SPEF has no parasitics
  (EST-0027), so it read the new net as its pin loads alone. A second new
  net of the same kind (eco_slew_buffer_69, 274 fF) is on the same path.
- The history write path that leads the other 147 failing endpoints
  (u_history.g_engine[2].g_head[0].write_head_valid to
  u_history.g_bank[1].u_arbiter.request_data[33], -0.459 ns) crosses
  eco_slew_buffer_39 in the same way (625 fF, 0.74 ns on the next gate).
- The same path shows the two other causes: 11 buffers of size 2, one net
  apart, over 1.0 mm of the north channel (wire49992 to wire50002, 2.3 ns),
  and a capture clock 0.38 ns earlier than the launch clock (east_a
  against north_b registers).

So most of the 0.87 ns that this round lost lies on nets that the round
made and could not time, not on routes that changed, and a stronger
driver beside a 2.9 mm wire does not shorten the wire. Endpoints failing,
grouped by register (scratch analysis with sign-off's slow parasitics):
117 request_data, 16 request_address and 12 request_mask registers of the
bank arbiters (worst -0.459 ns), 2 taken_bytes registers (-0.567 ns), one
fetch_head_valid (-0.170 ns) and one request_valid (-0.024 ns). Round 1's
loss of 0.57 ns has not been taken apart in the same way; its new nets
were the far clock chains, the port buffer and hold buffers.
The fixes that follow are in the stage of commits 8b3f9e6 and 0828da9
(run top-eco-3).
