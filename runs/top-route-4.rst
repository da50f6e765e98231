=============
top-route-4
=============

1. Run
======

The top (RTL of commit d4f7fc7, flow of commits e1e8d49 to dcf5180) was
built from an empty build folder with ``make finish-dcmp_top``, on the
engine views of engine-route-4: placement and the tree on 8 threads,
routing on 14. ``signoff run signoff/dcmp_top.toml -j 10 --record`` was
then run whole on the result, in both modes at every corner, and the top's
half of ``make checks`` on the same database with sign-off's parasitics.

The placement stage first stopped in its own hook (``can't read
"max_loads"``): ORFS sources hooks inside a procedure, and top-route-3 had
run detours.tcl at global level only. The values that the hooks' procedures
share are now declared global in cluster.tcl (commit dcf5180), and the
stage was resumed from the hook's saved global placement, which the fix
does not touch. Global placement took 21 minutes, global routing with its
repair 19, detailed routing 42 and the final stage 20.

2. Flow results
===============

::

  [INFO FLW-0951] Led 946 nets round the cluster, 443 west and 503 east.
  [INFO FLW-0948] Clock balance: 331 pad buffers in 3 rounds, target 3.681 ns.
  [INFO RSZ-0032] Inserted 364 hold buffers.
  [INFO FLW-0930] Added 1837 antenna diodes at the engine boundary.
  Total                    4326710       1413844           32.68%             0 /  0 /  0
  [INFO GRT-0015] Inserted 452 diodes.
      Completing 100% with 0 violations.

The table compares the flow's figures with top-route-3.

=================================  ==================  ==================
Figure                             top-route-3         top-route-4
=================================  ==================  ==================
placed clk_core WNS, TNS           -3.15, -458 ns      -1.90, -589 ns
placed clk_egress WNS              +0.56 ns            +0.51 ns
setup after the tree's repair      -0.227 ns           -0.051 ns
hold buffers after the tree        337                 364
SRAM clock leads (hook)            0.822 to 0.918 ns   0.837 to 0.955 ns
global-route overflow              0 after 19 passes   0 after 28 passes
repair after global routing        -0.620 ns           +0.001 ns
detailed-routing violations        not reached         0
wire length, vias                  .                   10.23 m, 530,205
final report WNS, TNS              .                   -0.35, -9.15 ns
flow IR drop, VSS and VDD          .                   5.10%, 0.15%
utilization                        62%                 64%
=================================  ==================  ==================

The repair after global routing met setup once the scan controls were no
longer timed for setup (commit e1e8d49). The worst placed path runs from a
write head's valid register of u_engine2 through a corner buffer to bank 3's
request register.

3. Sign-off
===========

::

  FAIL  crossings    2 of 3 items passed, 142 s
        fail unlisted/func: 1308 crossings with no [[crossing]] entry
  FAIL  electrical   6 of 19 items passed, 816 s
        fail slew/func/slow_1p08V_125C: 1019 pins over; worst detour_west_north_153/A 1.604 ns (at most 0.75)
        fail fanout/func/slow_1p08V_125C: 12 pins over; worst clkbuf_0_u_history.g_bank[3].u_arbiter.data_clk/X 16 (at most 8)
  FAIL  slack        38 of 39 items passed, 860 s
        fail setup/func/slow_1p08V_125C: -0.81094 ns (at least 0), u_dispatch.pending[0]$_DFFE_PN0P_/Q
             to u_dispatch.taken_bytes[10]$_DFF_PN0_/D; 405 of 23683 endpoints miss, by 113.9 ns in all
  FAIL  ir           1 of 2 items passed, 1070 s
        fail drop/VSS: 2.5145 % (at most 1.5), 30.2 mV at engine_diode_1316 (1784.4, 510.3)
  PASS  lvs          12 of 12 items passed, 1855 s

Every other check passed, hold among them at every corner and in both modes.
The DRC check had not ended when the session stopped, 2 h 45 min into its
run: of the kit's nine deck parts, extra1, extra2, extra3, extra5 and the
front-end, back-end and well parts had ended with 0 errors, and extra0 and
extra4 were still running. The run was stopped there, so it wrote no
verdict line and no report.json, and runs/signoff.csv has no row of it.

4. Diagnosis and fixes
======================

a. IR drop. The grid's TopMetal1 straps stop at the engines' obstruction
   plus 10 um, and the row cut around the cluster stopped at the same
   distance, so the first Metal1 rail north of the north engines (y =
   2,188.62 um) and south of the south engines (y = 510.30 um) had no via
   to any strap over the cluster's 2.7 mm and was fed from its ends only.
   Sign-off's worst point lies on that rail. One more row is cut on both
   sides (commit 69e9355); every rail across the engines now has 85 or 90
   vias over u_engine0's width in the new floorplan.
b. Crossings. The configuration had no entry for the egress FIFO. The
   Gray pointers, the reset copies and the FIFO words are now listed, and a
   run of the check alone on this netlist passed all but the Gray pointers:
   chain 2 ended on a middle stage of a write-pointer synchronizer, which
   then fed scan_out[10]. Every synchronizer stage but the last now stays
   out of the chains.
c. Clock fanout. The tree builder gave the root buffers of 12 gated
   branches 16 loads. The tree hook now splits them by location, before the
   balancing (commit eb5cce8).
d. Slew. The repair after global routing left 91 pins over 0.75 ns, the
   routed database 506 and sign-off's extraction 1,019, most on the long
   nets into the corner buffers and the engine inputs. Slew and
   capacitance are now repaired with 30% and 20% margins.
e. Setup. The worst paths start at dispatcher registers that placement put
   in the north channel (u_dispatch.pending[0] among the north group's
   registers) and cross to the east side through a corner buffer and back.
   Keeping the dispatcher's cells in the west column is the next placement
   fix; it was not made here.

5. Own checks
=============

The top's scan shift simulation passed through all 11 chains (8 engine
chains through the engine views and 3 top chains of 5,345, 5,345 and 114
flip-flops, 5,601 shift cycles), and the TopMetal2 spacing check passed on
the GDS (108 lines wider than 5 um). Flat timing (scripts/flat_timing.tcl, both
netlists and both levels' extracted parasitics in one session) gave, in
func mode, -0.976 ns of setup at the slow corner on the same dispatcher
paths and -0.019 ns of hold at the fast corner inside the top
(u_drain.u_beats.g_entry[3].value[33] to u_drain.error_count[3]), against
+0.022 ns with the engine's views. Across the engine boundary the worst
setup slack is +0.714 ns (u_history.g_return[1].g_strip[1].response_valid
into u_engine1) and the worst hold slack +0.152 ns, both modes and
corners. The shift mode met setup (+24.8 ns) and missed hold by the same
-0.019 ns at the fast corner. The layer-RC correlation of the top had not
ended after two hours (its global route of the top) and was stopped, and
the top's stage margins, clock report and clock slew check were not run.

6. Not done
===========

No ECO was run on this database. The fixes above go into top-route-5.
