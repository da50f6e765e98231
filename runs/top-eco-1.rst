===========
top-eco-1
===========

1. Run
======

The ECO stage (flow/common/eco.tcl as of commit 130c269) on the routed database
of top-route-5 (RTL of commit d4f7fc7, flow of commit eb5cce8), run by hand
with the settings that ``make eco-dcmp_top`` gives (``ECO_ROUTE = flow``,
``ECO_CORNER_CAPACITANCE = slow:1.12 fast:0.88``) into build/dcmp_top/eco,
on 14 threads: the stage's own session took 2 minutes, the flow's detailed
routing 41 minutes and the final report and GDS 13. The stage extracts the routed top with OpenRCX and the kit's
rules, scales the capacitance for each corner, repairs, routes globally the
nets that it touched, and leaves the detailed routing of every signal net
to the flow's own detailed routing stage, run again in the eco folder from
the stage's global routes; fill, the flow's report and the GDS follow.

Five trials of the stage came first, on the same database; none made a
database that the project keeps.

===  ============================================  ==========================================
#    Trial                                         Outcome
===  ============================================  ==========================================
1    nominal extraction at both corners            setup read -0.204 ns at the slow corner,
                                                   where sign-off read -0.669 ns; 82 ports
                                                   buffered, since hold delay cells counted
                                                   as logic
2    corner scale, the touched nets routed in      the router stopped on wires that it read
     detail in the same session                    back (DRT-1010, non-orthogonal wire) on
                                                   40 untouched nets, then 39 and 36 more on
                                                   the next attempts
3    the same, with every net whose wires have     over 500,000 violations in the router's
     an end extension (5,027) routed again         first pass (Min Area 168,675 on Metal2,
                                                   shorts 395,902 on Metal3); stopped
4    the repaired database through the flow's      the flow's global routing and its repair
     own global routing stage                      ended with GRT-0116 (congestion) in the
                                                   repair's incremental route
5    the stage's global routes kept, every         routed clean, but the flow's report read
     signal wire routed again by the flow's        -4.37 ns of setup and -0.21 ns of hold:
     detailed routing stage; repair_design         repair_design's buffers of size 1 on long
     buffering long wires, clock gates chained     wires that the session could not estimate
                                                   (1.44 ns on one), and the chain ahead of
                                                   the clock gate of u_history.g_bank[4]'s
                                                   data clock, which delayed its branch;
                                                   its sign-off run was stopped
===  ============================================  ==========================================

2. Diagnosis of the trials
==========================

a. Sign-off's slow corner takes maximum RC and its fast corner minimum RC.
   On this kit it writes one OpenRCX extraction three times, with a
   capacitance unit of 1.12 pF at the slow corner, 1 pF at the typical and
   0.88 pF at the fast one (the ``*C_UNIT`` line of its corner SPEF files).
   With the same scale, the stage reads sign-off's figures to the
   picosecond: setup -0.669 ns at the slow corner and hold -0.069 ns at the
   fast one, against -0.204 and -0.094 ns with the nominal extraction. The
   flow's own final report reads one nominal SPEF for both corners, which
   is part of why it read -0.20 ns where sign-off read -0.669 ns in
   top-route-5.

b. The router cannot take a routed database back: it misreads the wires
   that it wrote with an explicit end extension at off-track pins (SRAM
   pins at y = 202.55 um, the engines' pins, die-edge ports), reports them
   as non-orthogonal and stops; and with those wires taken out, the wires
   that it reads back lose their minimum-area patches (Min Area 168,675 on
   Metal2 in the first pass) and short against the new ones. Within one
   session, as in the flow's own antenna rounds, it keeps its wires. The
   same is the likely cause of engine-eco-1's failure.

c. So the stage keeps its global routes and takes out every signal wire,
   and the flow's detailed routing stage routes the whole top again from
   those routes, as it did in top-route-5.

d. A session that has read SPEF gives the nets that a repair makes no
   parasitics (EST-0027, "using wire load models"), and estimating after
   reading SPEF is refused (EST-0104). repair_design therefore sized its
   buffers for wires of no length. The stage now repairs only by sizing in
   place, which leaves every extracted wire valid: slew and capacitance by
   stronger drivers (up to four times the drive, the limit held at 0.6 ns),
   setup by sizes and pin swaps, and hold by buffers, whose nets are short.
   Clock gates are left out of the far-load chains.

3. Results
==========

The stage's own lines, and the router's last passes:

::

  [INFO FLW-0945] ECO before slow: setup -0.669 ns, hold 0.102 ns
  [INFO FLW-0945] ECO before fast: setup 2.422 ns, hold -0.069 ns
  [INFO FLW-0946] ECO before: 23 clock pins over 0.15 ns.
  [INFO FLW-0948] ECO chains 8 clock nets with 20 buffers.
  [INFO FLW-0949] ECO buffers 1 input ports at their pins.
  [INFO FLW-0938] ECO upsizes 251 drivers for slew and capacitance; 332 pins still over 0.6 ns.
      final | ... | Resized 167 | ... |  WNS 0.038 | ... | u_reorder.g_engine\[1\].end_record\[13\]...
  [INFO RSZ-0032] Inserted 257 hold buffers.
  [INFO FLW-0940] ECO reroutes 1389 nets.
  [INFO FLW-0939] ECO leaves the wires of 73719 nets to the flow's detailed routing.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

``signoff run signoff/dcmp_top.toml -j 8 --record`` on the result (commit
130c269 with the same sign-off configuration as top-route-5), 33 minutes:

::

  OPEN  electrical   13 of 19 items passed
        fail slew/func/slow_1p08V_125C: 40 pins over; worst _35554_/A2 1.98 ns (at most 0.75)
        fail slew/func/typ_1p20V_25C: 13 pins over; ...
        fail slew/func/fast_1p32V_m40C: 8 pins over; ...
  OPEN  slack        36 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.5326 ns (at least 0), u_dispatch.pending[1]$_DFFE_PN0P_/Q
             to u_dispatch.taken_bytes[5]$_DFF_PN0_/D; 322 of 23663 endpoints miss, by 55.75 ns in all
        fail hold/func/fast_1p32V_m40C: -0.035639 ns (at least 0),
             u_history.g_bank[6].u_arbiter.read_data[52]$_DFF_P_/Q to
             u_history.g_bank[4].u_arbiter.request_data[34]$_DFF_P_/SCD; 4 of 23645 endpoints miss
  FAIL  clocks       16 of 17 items passed
        fail pending/*: nothing fails under the pending row dcmp_top:clocks: remove the row
  PASS  lvs, drc (main rules, 3 of 3), routing, levels, ir, power, antenna, crossings and the rest
  SIGNOFF FAIL dcmp_top (not signed off): 27 passed; failed: clocks; open: slack, electrical

=============================  ===============  ===============
Figure (sign-off)              top-route-5      top-eco-1
=============================  ===============  ===============
setup, slow corner             -0.669 ns        -0.533 ns
endpoints missing setup, TNS   490, -129.3 ns   322, -55.75 ns
hold, fast corner              -0.069 ns        -0.036 ns
clock slew over 150 ps         12 pins          none
slew over 0.75 ns, slow        96 pins          40 pins
port meeting logic             scan_in[4]       none
DRC (main rules), LVS          0, clean         0, clean
IR drop VSS, VDD               0.092%, 0.076%   0.092%
power, workload                87.3 mW          230.4 mW
=============================  ===============  ===============

The power figure now counts each engine with the 35.7 mW of its own
sign-off run, which sign-off found finished this time; in top-route-5 the
engines counted only as their Liberty views state.

4. Diagnosis
============

a. Clock slew: the eight chains met the 150 ps limit at every register
   clock pin, and the clocks check passes; its pending row goes.

b. Setup: before routing, the stage's repair met setup with 0.038 ns to
   spare on the extracted wires of top-route-5. Routing every signal net
   again cost the worst path 0.57 ns: the new routes of the long channel
   nets are not those that the repair saw. 311 of the 322 failing endpoints
   are the history write path (u_history.g_engine[e].g_head[h].write_head_valid
   and write_register into u_history.g_bank[b].u_arbiter.request_data,
   request_address and request_mask), 5 the dispatcher's commit path
   (u_dispatch.pending to u_dispatch.taken_bytes); a query on the result
   with sign-off's slow parasitics, outside the repository.

c. Hold: four endpoints at u_history.g_bank[4]'s arbiter, behind the clock
   chains of that bank, miss by up to 36 ps; the hold buffers were placed
   against chain nets that the session could not estimate.

d. Slew: the 40 pins left are on nets whose drivers were already at their
   largest size, or were upsized four times and still miss (the two worst,
   1.98 ns, on one net into _35554_ and _33202_).

e. A second round of the stage on this result followed (top-eco-2).
