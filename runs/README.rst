===================
Kohat-DCMP Runs
===================

1. Run table
============

Every run that decided something is listed below, failed ones too, with the
stage it reached. Setup figures are at the slow corner (1.08 V, 125 C) with
ideal clocks, 5% derates and 3% uncertainty, and hold figures before any
clock tree, so hold is not judged yet. Overflow and DRC count are given once
a run reaches global and detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 10 10 12 8 8 14

   * - Run
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - engine-place-1
     - a005f03
     - detailed placement
     - +0.59
     - 0
     - -0.363
     - .
     - .
     - 692,218 (65%)
   * - top-place-3
     - a6b2b29
     - detailed placement
     - -3.77 clk_core, +0.74 clk_egress
     - -779
     - -0.653
     - .
     - .
     - 1,105,833 (own cells)
   * - top-place-4
     - a6b2b29
     - placement timing repair
     - -0.36 clk_core, +0.82 clk_egress
     - -0.88
     - -0.69
     - .
     - .
     - 55,658 cells, 62.4%
   * - top-cts-a
     - cad8ba6
     - clock tree, stopped
     - 6,773 endpoints failing
     - .
     - 11,942 endpoints failing
     - .
     - .
     - .
   * - engine-route-1
     - 810e0d3
     - GDS, whole sign-off
     - +0.068 (sign-off)
     - 0
     - +0.069 (sign-off)
     - 0
     - 0 (router and KLayout)
     - 482,990 um2 of cells, 58.7%
   * - engine-eco-1
     - 4070bda
     - ECO detailed routing, stopped
     - .
     - .
     - .
     - .
     - 208,895 (first pass)
     - .
   * - top-route-1
     - 810e0d3
     - global route, stopped
     - -6.47 placed (ideal clocks)
     - -1,162 placed
     - 4,749 hold buffers after the tree
     - 38,823 (Metal2 and Metal4)
     - .
     - 38,928 cells synthesized
   * - engine-eco-2
     - with its record
     - ECO, GDS
     - +0.98 (nominal RC)
     - 0
     - +0.04 (nominal RC)
     - 0
     - 0 (router); 8,947 Metal2 minimum-area faults at sign-off
     - 24 buffers and 3 hold buffers added
   * - top-place-5
     - 89a7340
     - detailed placement
     - -0.97 (write stage only), -2.74 (both stages)
     - -11.4, -14.7
     - .
     - .
     - .
     - .
   * - engine-route-2
     - e837e64
     - GDS, whole sign-off (FAIL, electrical)
     - +0.253 (sign-off)
     - 0
     - +0.012 (sign-off)
     - 0
     - 0 (router and KLayout)
     - 485,070 um2 of cells
   * - engine-route-3
     - e837e64, flow df8f741
     - GDS, whole sign-off (PASS)
     - +0.218 (sign-off)
     - 0
     - +0.039 (sign-off)
     - 0
     - 0 (router and KLayout)
     - 485,220 um2 of cells
   * - top-place-7
     - e837e64, flow c6bd1a8
     - detailed placement
     - -1.37 clk_core, +0.70 clk_egress (ideal clocks)
     - -144.8
     - .
     - .
     - .
     - 39,939 cells synthesized, 63% of the core
   * - top-cts-b
     - c6bd1a8, on top-route-1's placement
     - clock tree trials
     - .
     - .
     - 228 hold buffers (last trial)
     - .
     - .
     - .
   * - top-place-8
     - d86427f
     - detailed placement
     - -3.32 clk_core, +0.70 clk_egress (ideal clocks)
     - -114.2
     - .
     - .
     - .
     - .
   * - top-place-9
     - d4f7fc7, 0cd6748
     - placement, a stopped; b placed
     - b: -7.33 clk_core, -1.10 clk_egress (ideal clocks)
     - b: -1,260.7
     - .
     - .
     - .
     - b: 64% of the core
   * - top-place-10
     - d4f7fc7, flow 657fda0
     - clock tree
     - -1.94 placed (ideal clocks); -0.056 after the tree's repair
     - -37.8 placed; -0.1 after the tree
     - +0.050 after 281 hold buffers (flow estimate)
     - .
     - .
     - 64% of the core
   * - top-route-2
     - d4f7fc7, flow 657fda0
     - global route, stopped
     - .
     - .
     - .
     - 25,496 after 10 passes (Metal3 0.5); 14,016 (Metal3 0.3)
     - .
     - .
   * - top-route-3
     - d4f7fc7, flow eafbe26
     - global route
     - -3.15 placed; -0.227 after the tree
     - -458 placed; -0.4 after the tree
     - +0.050 (repair target)
     - 0 after 19 passes
     - .
     - 62% utilization
   * - engine-route-4
     - d4f7fc7, flow d494421
     - GDS, whole sign-off
     - +0.218 (sign-off)
     - 0
     - +0.039 (sign-off)
     - 0
     - 0 (router and KLayout)
     - 485,221 um2 of cells, 58.9%
   * - top-route-4
     - d4f7fc7, flow dcf5180
     - GDS, whole sign-off (DRC unfinished)
     - -0.811 (sign-off)
     - -113.9
     - +0.022 (sign-off)
     - 0
     - 0 (router); DRC unfinished
     - 64% utilization
   * - top-route-5
     - d4f7fc7, flow eb5cce8
     - GDS, whole sign-off (FAIL)
     - -0.669 (sign-off); -0.246 after the tree, -0.21 at global route
     - -129.3 (sign-off)
     - -0.069 (sign-off, fast)
     - 0
     - 0 (router and DRC, main rules)
     - 64.3% utilization, 14,344 placement buffers
   * - top-route-6
     - d4f7fc7, flow of 6a18aa9's first draft
     - clock tree, stopped
     - -7.11 placed; -1.208 after the tree
     - -304 placed
     - .
     - .
     - .
     - 15,766 placement buffers
   * - top-route-7
     - d4f7fc7, flow 6a18aa9
     - global route, stopped
     - -2.49 placed; -0.438 after the tree
     - -374 placed
     - .
     - overflow after 90 passes
     - .
     - 23,371 placement buffers
   * - top-route-8
     - d4f7fc7, flow a0924e7
     - global route, stopped
     - -1.51 placed; -0.031 after the tree
     - -213 placed
     - .
     - overflow after 60 passes
     - .
     - 14,965 placement buffers, 869 hold buffers
   * - top-route-9
     - d4f7fc7, flow e02b7e9 with DISPATCH_TO_COLUMN=1
     - global route, stopped
     - -1.51 placed; +0.001 after the tree
     - -213 placed
     - .
     - overflow after 26 passes, as top-route-8
     - .
     - 14,965 placement buffers, 283 hold buffers
   * - top-eco-1
     - d4f7fc7, flow eb5cce8, ECO 130c269
     - ECO on top-route-5, GDS, whole sign-off (FAIL)
     - -0.533 (sign-off; 322 endpoints)
     - -55.75 (sign-off)
     - -0.036 (sign-off, fast)
     - .
     - 0 (router and DRC, main rules)
     - 64.4% utilization, 76,573 cells
   * - top-eco-2
     - d4f7fc7, flow eb5cce8, ECO 130c269 then bfcf6f4
     - second ECO round, GDS, whole sign-off (FAIL)
     - -0.567 (sign-off; 149 endpoints)
     - -25.55 (sign-off)
     - +0.063 (sign-off, fast)
     - .
     - 0 (router and DRC, main rules)
     - 64.5% utilization, 76,743 cells
   * - top-eco-3
     - d4f7fc7, flow eb5cce8, ECO 130c269, bfcf6f4 then 8b3f9e6
     - third ECO round (repeaters, clock delays, SRAM leads), GDS, whole sign-off (FAIL)
     - -0.107 (sign-off; 13 endpoints)
     - -0.42 (sign-off)
     - +0.044 (sign-off, fast)
     - .
     - 0 (router and DRC, main rules)
     - 1,502,700 um2 of cells
   * - top-eco-4
     - d4f7fc7, flow eb5cce8, ECO 130c269, bfcf6f4, 8b3f9e6 then 0828da9
     - fourth ECO round (buffer strings), GDS, whole sign-off with --record (FAIL: gatesim)
     - -0.034 (sign-off; 3 endpoints)
     - -0.046 (sign-off)
     - +0.064 (sign-off, fast)
     - .
     - 0 (router and DRC, main rules)
     - 1,503,300 um2 of cells
   * - top-eco-5
     - d4f7fc7, flow eb5cce8, ECO stages as top-eco-4, then 7d1d28c
     - fifth ECO round (strings thinned, SRAM leads per port), GDS, whole sign-off with --record (FAIL: gatesim's stale pending row)
     - -0.184 (sign-off; 54 endpoints)
     - -2.865 (sign-off)
     - +0.059 (sign-off, fast)
     - .
     - 0 (router and DRC, main rules)
     - 1,504,040 um2 of cells
   * - top-eco-6
     - d4f7fc7, flow eb5cce8, ECO stages as top-eco-5, then 9c07a4a (margin 0.3 ns)
     - sixth ECO round, GDS, whole sign-off with --record (OPEN)
     - -0.123 (sign-off; 19 endpoints)
     - -0.523 (sign-off)
     - +0.061 (sign-off, fast)
     - .
     - 0 (router and DRC, main rules)
     - 1,505,038 um2 of cells
   * - top-eco-6b
     - d4f7fc7, flow eb5cce8, ECO stages as top-eco-5, then 9c07a4a (margin 0.6 ns)
     - sixth ECO round, GDS, whole sign-off with --record (OPEN: electrical, 4 slew pins 0.006 ns over)
     - +0.094 (sign-off)
     - 0 (sign-off)
     - +0.064 (sign-off, fast)
     - .
     - 0 (router and DRC, main rules)
     - 1,497,920 um2 of cells
   * - top-eco-7
     - d4f7fc7, flow eb5cce8, ECO stages as top-eco-6b, then 5dc113c (margin 0.6 ns)
     - seventh ECO round (names with brackets found), GDS; not signed off, judged by a trial session of the stage
     - -0.449 (the stage's own extraction)
     - .
     - +0.070 (the stage's, fast)
     - .
     - 0 (router)
     - .
   * - top-patch-1
     - top-eco-6b, then the patch by hand (the commands of 74917a1)
     - two buffers on the slew nets, 4 nets routed with every other wire held, GDS, whole sign-off with --record (FAIL: routing and DRC, one Metal2 spacing to a patch box the held routing had not read)
     - +0.093 (sign-off)
     - 0 (sign-off)
     - +0.064 (sign-off, fast)
     - .
     - 1 (M2.b)
     - 1,498,000 um2 of cells
   * - top-patch-2
     - top-eco-6b, then the patch stage of 0d8b10e
     - the same patch with patch boxes held, GDS, whole sign-off with --record: SIGNOFF PASS, 30 checks
     - +0.093 (sign-off)
     - 0 (sign-off)
     - +0.064 (sign-off, fast)
     - .
     - 0 (router and DRC, main rules)
     - 1,497,967 um2 of cells
   * - top-patch-3
     - top-eco-6b, then the patch stage of 87797d6
     - the two slew nets and a buffer on reorder bank 0 port B's clock pin, 6 nets routed with every other wire held, GDS, whole sign-off with --record: SIGNOFF PASS, 30 checks; the own clock slew check passes
     - +0.093 (sign-off)
     - 0 (sign-off)
     - +0.064 (sign-off, fast)
     - .
     - 0 (router and DRC, main rules)
     - 1,497,974 um2 of cells
   * - top-place-11
     - top-route-5's placement, then the hook of bf56677
     - setup repair at the end of placement, trial in a scratch session: 26 buffers out, 103 cells resized, 9 added
     - -0.06 (placed, from -2.72)
     - -0.06
     - .
     - .
     - .
     - .
   * - top-pick-1
     - top-eco-6b, then the patch stage with its lists picked (auto)
     - picks hrsp_data[82], hrsp_data[226] and reorder bank 0 port B's clock pin (1.009 ns), the lists of top-patch-3; patch routed, not finished
     - .
     - .
     - .
     - .
     - .
     - .
   * - top-pick-2
     - top-patch-3, then the patch stage with its lists picked (auto)
     - picks nothing; the last round stays the result
     - .
     - .
     - .
     - .
     - .
     - .
   * - engine-eco-3
     - engine-route-4, then a trial round of the ECO stage of 175e7bf
     - trial (no database): no wire, clock or SRAM repair; would upsize 308 drivers and buffer 199 nets for the 0.6 ns slew margin
     - +0.178 (session), +0.557 planned
     - .
     - +0.045 (session, fast)
     - .
     - .
     - .
   * - top-route-10
     - 217f7f6, from an empty build folder (make signoff); ECO rounds of 9c4beaa, patch of 559a3f4
     - engine bit for bit engine-route-4, SIGNOFF PASS (28); top placed with its setup repair, routed with no violation, four ECO rounds (rounds 2 to 4: 4 to 6 router shorts on net39109), patch routed net39109 again clean; top sign-off SIGNOFF FAIL: electrical (8 slew pins, worst 1.283 ns), and lvs, levels and record because the two levels were signed off side by side; strict antenna check passes
     - -0.030 placed, +0.007 after the tree, -0.841 routed (extracted), +0.030 after ECO round 3; sign-off +0.099 (slow), +2.568 (fast)
     - -0.06 placed
     - +0.116 (slow), +0.072 (fast)
     - 0
     - 0 (sign-off DRC 0)
     - 68,688 placed cells, 62.7%
   * - top-patch-4
     - top-route-10's round 4, then the patch stage of 5eb5ac8 (`make eco-patch-dcmp_top`); sign-off at 2888d64
     - 8 slew nets buffered at a corner of their pins' box, 14 new cells moved clear of held wires, 17 nets routed with every other wire held (0 violations); top sign-off SIGNOFF PASS (30), after a first run with `--record` that failed only on the stale pending row; strict antenna check passes; own checks pass but layer RC
     - sign-off +0.100 (slow), +1.876 (typical), +2.568 (fast)
     - .
     - +0.121 (slow), +0.071 (fast)
     - 0
     - 0 (sign-off DRC 0)
     - 75,195 placed cells, 64.5% (sign-off's count)
   * - top-eco-8
     - top-eco-6b, then 3dfb3f1 (margin 0.6 ns)
     - eighth ECO round with the flow's detailed routing of every net; stopped in detailed routing (35,869 violations after the first pass) to free cores
     - .
     - .
     - .
     - .
     - .
     - .
   * - top-eco-9
     - top-eco-6b, then 3dfb3f1 with held routing (1fe11cb, 0d8b10e, 87797d6)
     - the same round with held routing: 462 nets routed among the held wires stuck at 62 violations; with nets near changed cells released, 1,150 nets routed: stopped at 81 violations
     - .
     - .
     - .
     - .
     - 81 (router, stopped)
     - .
   * - rc-fit-1
     - engine-route-4 and top-patch-4, rc_correlation.py of 2888d64
     - layer RC fitted on each signed-off level; top with its own table (in sample): 2.84% and 3.03% mean absolute error, 19 and 28 paths over 10%, against 5.87% and 3.95%, 262 and 21 with the engine's; engine misses traced to size-1 port buffers
     - .
     - .
     - .
     - .
     - .
     - .
   * - engine-route-5
     - b1f8afd (size-4 port buffers, own layer RC table)
     - GDS, whole sign-off: SIGNOFF PASS (27) after a --record run (the first run failed only on record: 1,242 excepted endpoints against 1,234); layer RC 1.86% and 2.12%, 7 and 11 paths over 10%
     - +0.252 (sign-off)
     - 0
     - +0.041 (sign-off)
     - 0
     - 0 (sign-off DRC 0)
     - 485,758 um2 of cells, 30,690 placed cells
   * - top-route-11
     - b1f8afd (`make signoff` from an empty build folder; the top's own layer RC), patch of 3cc2d02
     - GDS after four ECO rounds and the patch, whole sign-off: SIGNOFF PASS (29) in a --record run; own checks pass but clock slew and the floorplan report (reorder bank 1's SRAM clock leads by 1.006 to 1.007 ns)
     - +0.289 (sign-off; flow's final report before the ECO -1.03; ECO stage's extraction -1.240 before round 1, +0.015 after round 3)
     - 0
     - +0.075 (sign-off, fast)
     - 0
     - 0 (sign-off DRC 0; rounds 2 to 4 left 12, 12 and 4 Metal4 shorts on two nets, routed clean by the patch)
     - 1,532,360 um2 of cells, 78,838 cells besides fill
   * - engine-route-6
     - e97161d content (repaired RTL)
     - GDS, whole sign-off: SIGNOFF FAIL on electrical alone (3 SRAM inputs over the 0.5952 ns slew limit, worst 0.653 ns)
     - +0.211 (sign-off)
     - 0
     - +0.029 (sign-off)
     - 0
     - 0 (sign-off DRC 0)
     - 510,320 um2 of cells
   * - engine-route-7
     - 1c70ac5 (slew and capacitance margins at placement and global route)
     - GDS, sign-off stopped after two failures: slew at 2 SRAM inputs (0.628 ns) and setup
     - -0.014 (sign-off; flow's final report +0.22)
     - -0.028
     - .
     - 0
     - 0
     - .
   * - engine-route-8
     - daa3c72 (buffers at slow SRAM inputs, setup repair margin 0.25 ns)
     - GDS, whole sign-off: SIGNOFF PASS (27) in a --record run; own checks pass but layer RC (2 paths over 10% at each stage)
     - +0.049 (sign-off; flow's final report +0.42)
     - 0
     - +0.042 (sign-off, fast)
     - 0
     - 0 (sign-off DRC 0)
     - 511,773 um2 of cells
   * - top-route-12
     - 1c70ac5 (repaired RTL, engine-route-7 with views on each corner's extraction)
     - stopped in global routing: placement's repair ended at -0.658 ns (71 endpoints), the tree's at -1.445 ns (317), on the south history banks' arbiters
     - -1.445 (flow estimate after the tree)
     - -92.9
     - .
     - not reported
     - .
     - 41,794 synthesized cells
   * - top-place-12
     - 8285064 (engine-route-8; far-strip gates moved with their registers)
     - stopped after placement: placement's repair ended at -3.178 ns (461 endpoints), through 30 size-2 repair buffers from the moved gates to the south arbiters
     - -3.178 (flow estimate, ideal clocks)
     - -29.3
     - .
     - .
     - .
     - 41,794 synthesized cells
   * - top-route-13
     - 65f3e8f (engine-route-8; rebuffer strings out before the tree's repair)
     - stopped in global routing: placement's repair ended at -0.711 ns (136), the tree's at -0.594 ns by its own count, -1.306 ns read after it, through a new string of 20 rebuffer cells
     - -1.306 (after the tree, session of its own)
     - -48.9
     - .
     - not reported
     - .
     - 41,794 synthesized cells
   * - top-route-14
     - a1b1d36 (top-route-13's placement; the tree's repair without its buffering move)
     - stopped in global routing at the 20th extra iteration, at least 25,849 overflow in the west column and the channels; the tree's repair ended at -0.144 ns (6), -0.21 ns read after it
     - -0.21 (after the tree, session of its own)
     - -0.8 (repair's count)
     - .
     - at least 25,849
     - .
     - 41,794 synthesized cells
   * - top-route-15
     - dcb3266 (far cells' feeding gates moved; tree's repair without buffering)
     - stopped in global routing at the 23rd extra iteration: 6,859 and 6,637 overflow at the 10th and 20th, in the south channel and the north strip; placement's repair ended at -0.478 ns (83), the tree's at -0.138 ns (9), -0.23 ns read after it
     - -0.23 (after the tree, session of its own)
     - -0.5 (repair's count)
     - .
     - 6,637 (20th extra iteration)
     - .
     - 41,794 synthesized cells

   * - engine-route-9
     - bb30ce9 (history copies fetch each row once and continue across tokens)
     - GDS, whole sign-off: SIGNOFF PASS (27) in a --record run; own checks pass but layer RC (5 and 4 paths over 10%)
     - +0.528 (sign-off; flow's final report +0.32)
     - 0
     - +0.040 (sign-off, fast)
     - 0
     - 0 (sign-off DRC 0)
     - 513,880 um2 of cells

   * - top-route-16
     - de4c1df (engine-route-9; placement's repair without buffering; Metal3 0.15, Metal4 and Metal5 0.1 in global routing)
     - GDS and first ECO round (e67198f: whole global route in the round); the round routed made setup worse, -2.576 to -3.620 ns (corner-scaled), and the second round was stopped; detours of long nets in every global routing of this placement
     - -3.620 (first round routed, corner-scaled slow; -2.576 before it)
     - -255 (finish report, nominal)
     - -0.071 (fast, first round routed)
     - 0 (global route 0, round 7)
     - 0 (flow and round)
     - 41,794 synthesized cells

   * - top-route-17
     - 632cf72 (channels 404.46 and 394.56 um, west column 559.68 um, die 1.60:1; dispatcher's commit path in the west column; Metal2 0.5 in global routing)
     - global routing; the first two placements stopped (dispatcher split, then west column overflow), the third's routing stage stopped once on 10 overflow (GRT-0232) and was started again with Metal2 at 0.5; detailed routing stopped before its end
     - -0.368 (placement's repair), -0.171 (tree's repair), -0.322 (global route's repair)
     - -1.5 (global route's repair)
     - met with 0.05 margin (global route, slow)
     - 10 at Metal2 0.65, 0 at 0.5
     - .
     - 41,794 synthesized cells

2. Records
==========

function-1.rst
  Bench, coverage and mutants at both levels, with the survivors' findings.

engine-place-1.rst
  The first real engine through placement.

top-place-3.rst
  The first top placement on the real RTL, and why clk_core misses.

top-place-4
  The same placement followed by ORFS's timing repair on the placed cells,
  which took clk_core from -3.25 to -0.36 ns. The step was run by hand on
  the placed database. It is not part of flow/flow.mk, because it also
  inserts hold buffers against ideal clocks and leaves them without supply
  connections: when it was tried in the engine's placement stage, the CI
  supply check failed on the new hold buffers. 560 pins are still over the
  0.75 ns slew limit of the constraints.

engine-route-1.rst
  The engine's clock tree with early SRAM clocks, routing, GDS and its first
  whole sign-off run.

engine-eco-1.rst
  The ECO stage on the routed engine, whose rerouting did not converge.

engine-eco-2.rst
  The ECO stage with every signal net rerouted, which removed the SRAM
  output capacitance misses but left minimum-area faults.

top-cts-a.rst
  A top clock tree on placed engine views, and why the top waits for the
  routed ones.

top-place-5.rst
  The top placed with the dispatcher's commit pipeline, and the crossbar
  request path that is left.

top-route-1.rst
  The top's first pass toward GDS: the flow table's commit path, three
  clock trees and the congestion at the engines' port edges.

engine-route-2.rst
  The engine rebuilt with the fitted layer RC, SRAM output buffers and a
  0.95 ns SRAM clock aim: one slew miss left.

engine-route-3.rst
  The engine's clock-tree stage with repair margins: SIGNOFF PASS.

top-cts-b.rst
  Trials of the top's own clk_core trunk around the engine cluster.

top-place-7.rst
  The top placed with one head register per strip and the far-strip
  registers at the channel ends; the flow table read that led it.

top-place-8.rst
  The write heads' reload path, and the buffer chains and buses that crossed
  the engine cluster in a trial global route.

top-place-9.rst
  Placements with no kept buffers and without timing weights, and why
  timing-driven placement was kept.

top-place-10.rst
  The top placed with the buffer trees taken out of the moved and split
  nets, and its tree of the project's own trunk.

top-route-2.rst
  Global routing of top-place-10, the Metal3 adjustment, and the full west
  column.

top-route-3.rst
  The nets across the engine cluster led round it and the west column
  widened: the first top global route with no overflow.

engine-route-4.rst
  The engine rebuilt from an empty build folder: the same figures as
  engine-route-3 and SIGNOFF PASS, and its half of the project's checks.

function-2.rst
  The stress run's output-limit and waiting-packet groups, which catch the
  engine's last two survivors, and the findings on the top's seven.

top-route-4.rst
  The top from an empty build folder to GDS and its first whole sign-off
  run: crossings, slew, fanout, setup and IR drop found, with their causes.

top-route-5.rst
  The fixes of top-route-4 (row cut, chain ends, clock fanout, repair
  margins), routed to GDS with its whole sign-off run: DRC, LVS, IR drop and
  crossings pass; setup, hold, clock slew and slew found, with their causes.

top-route-6.rst
  A first dispatcher move that left the pick's gates behind, stopped after
  the tree.

top-route-7.rst
  The dispatcher's commit path in the west column, far clock chains, scan
  input buffers and a slew margin of 50%: global routing did not converge.

top-route-8.rst
  The same with a slew margin of 30%: setup after the tree -0.031 ns, but
  global routing did not converge either; the congestion map puts the
  overflow in the west column's middle and the south channel.

top-route-9.rst
  The dispatcher move alone, judged at global routing: the same overflow,
  so the move crowds the router, while setup after the tree is met.

top-eco-1.rst
  The ECO stage on top-route-5: extraction scaled as sign-off's corners,
  repair by sizing, far clock chains and the flow's detailed routing again;
  clock slew and the port buffer pass, setup -0.533 ns and 40 slew misses
  remain, and why the router's incremental mode was not used.

top-eco-2.rst
  A second round of the ECO stage with a 0.3 ns setup margin and slew
  buffers: hold and clocks pass, 149 endpoints miss setup (-0.567 ns on the
  dispatcher's commit path), 24 slew misses. Read again: most of the
  round's loss lay on its own new nets, which it could not time.

top-eco-3.rst
  A third round with repeaters along long routed nets, delays ahead of
  clock leaves and trimmed SRAM clock leads: setup -0.107 ns at 13
  endpoints, 7 slew misses at the slow corner, every SRAM lead within 0.8
  to 1.0 ns.

top-eco-4.rst
  A fourth round that also cut the buffers of strings on critical nets:
  setup -0.034 ns at 3 endpoints, 7 and 1 slew misses; the gate-level
  simulation fails from one random start state (a reset synchronizer
  that starts released); the rounds' sessions read their own earlier
  estimates in place of extracted wires, which the stage of commit
  ae7ddf1 corrects.

top-eco-5.rst
  A fifth round with the stage that reads the routed database without
  earlier wire loads, thins buffer strings to one size-8 buffer about
  every 1,000 um and trims SRAM leads per port: slew down to 1 pin, the
  gate-level simulation passes with the testbench of commit 2c550fe, but
  setup -0.184 ns at 54 endpoints: routing every net again moved long
  wires by up to 0.25 ns on unchanged paths.

top-eco-6.rst
  Two sixth rounds side by side on top-eco-5, with setup margins of 0.3
  and 0.6 ns and SRAM leads raised by taking out trunk pad buffers:
  -0.123 ns at 0.3 ns and +0.094 ns at 0.6 ns (top-eco-6b), with 2 and 4
  slew pins 0.004 to 0.006 ns over on the engines' history response
  inputs, which the stage had skipped because of the brackets in their
  names. A seventh round with those names found (top-eco-7) clears the
  slew pins but reads -0.449 ns: each round has stacked one more repeater
  beside the last round's on the same long nets.

top-patch-1.rst
  The patch stage on top-eco-6b: one buffer on each of the two history
  response nets whose engine pins were 0.006 ns over the slew limit,
  routed with every other wire held (a scratch session that makes every
  routed net a special net of its own boxes). The first patch missed the
  router's patch boxes and left one Metal2 spacing, the second holds them.
  extract_parasitics drops every patch box of a database, so held rounds
  of the ECO stage take the held wiring from their input DEF. top-patch-2
  ends in SIGNOFF PASS with 30 checks. The first held rounds of the stage
  stopped at 62 and 81 router violations. top-patch-3 adds a delay on
  one SRAM clock pin, passes the project's clock slew check, and ends in
  SIGNOFF PASS: the top's result.

engine-eco-3.rst
  A trial round of the present ECO stage on the engine's finish stage:
  nothing that sign-off asks for, only slew repair to the stage's own
  margin. The engine stays signed off from its finish stage.

top-route-10.rst
  `make signoff` from an empty build folder. The engine is bit for bit
  the signed-off engine-route-4 and signs off again. The top with the
  placement's setup repair reads -0.030 ns placed and +0.007 ns after the
  tree, and meets setup and hold at sign-off after four ECO rounds; it
  fails sign-off on 8 slew pins at the ends of long nets over the
  engines, which neither the rounds' repeaters nor the patch could split.
  Rounds 2 to 4 left shorts on one net at a macro's edge, which the
  patch routes again with every other wire held.

top-patch-4.rst
  The patch stage on top-route-10's rounds: the 8 nets over the slew limit
  get their buffer at a corner of their pins' box, in the rows round the
  engine cluster, and the new cells move to sites that no held wire
  blocks, so that the held routing needs to route no held net again.
  Sign-off passes electrical, and the whole run ends in SIGNOFF PASS:
  the top's signed-off layout, as `make signoff` builds it.

top-place-11.rst
  Setup repair at the end of the top's placement, tried on top-route-5's
  placed database: -2.72 to -0.06 ns with 26 buffers taken out, 103
  cells resized and 9 buffers added. The top's placement does this from
  commit bf56677.

top-pick-1.rst
  The patch stage picks its nets and pins from the last round: on
  top-eco-6b the two nets and the SRAM clock pin that were named by hand
  for top-patch-3, on top-patch-3 nothing.

rc-fit-1.rst
  The layer-RC correlation on both signed-off levels: the top's channels
  fill Metal5, so the top gets its own table, and the engine's misses are
  port paths whose size-1 buffers follow their wire load.

engine-route-5.rst
  The engine with size-4 port buffers from an empty build folder: SIGNOFF
  PASS after renewing its record, and 7 and 11 paths over 10% in the
  layer-RC correlation, all port paths.

top-route-11.rst
  `make signoff` from an empty build folder with each level's own layer
  RC and the engine's size-4 port buffers: the top's repairs end short of
  zero because its estimates are no longer short, four ECO rounds and the
  patch close it, and the top signs off (SIGNOFF PASS); one reorder
  bank's SRAM clock leads 6 ps past the band.

engine-route-6.rst
  The first engine of the repaired RTL: sign-off fails only on the slew of
  three SRAM inputs, driven from far away or behind a slow gate.

engine-route-7.rst
  Slew margins at placement and global route do not clear the SRAM inputs,
  and sign-off's setup reads 0.23 ns below the flow's final report.

engine-route-8.rst
  Buffers at slow SRAM inputs and a setup repair margin: the engine of the
  repaired RTL signs off (SIGNOFF PASS); layer RC still misses on 2 port
  paths.

engine-route-9.rst
  The engine of the history copy-rate repair: SIGNOFF PASS with setup
  +0.528 ns; layer RC misses on 5 and 4 port paths.

top-route-12.rst
  The first top of the repaired RTL, stopped in global routing: the tree's
  repair ends 1.4 ns short on the south arbiters, where a string of 24
  rebuffer cells makes a third of the worst path.

top-place-12.rst
  The far-strip gates moved with their registers: the commit slot's path
  then crosses the south channel through small repair buffers, and the
  placed top reads -3.18 ns; the move is taken out again.

top-route-13.rst
  Rebuffer strings out before the tree's repair: the repair builds new
  ones; without its buffering move the same database repairs to -0.08 ns.

top-route-14.rst
  The tree repaired to -0.21 ns, but global routing does not clear its
  overflow: the far write head's load select stays far from the moved
  head, so each bit crosses the column three times.

top-route-15.rst
  The far cells' feeding gates moved with them: the west column clears
  and the tree's repair ends at -0.14 ns, but global routing still holds
  about 6,600 overflow in the south channel and the north strip.

top-route-16.rst
  Why the south channel overflowed, the top routed globally with no
  overflow after the derating of Metal3 to Metal5 was lowered, the first
  ECO round (-3.62 ns after routing) and the cause: each global routing
  sends a few hundred long nets round congested regions.

top-route-17.rst
  Taller channels, a wider west column and the dispatcher's commit path
  beside its flow table: the placed top and the tree meet the placement
  limit, and global routing ends with no overflow once Metal2 is derated
  at 0.5.

The picture runs/pictures/dcmp_top_placed.png is generated by
flow/dcmp_top/picture.py from the database of top-route-17 after the
clock tree (4_cts.odb, third placement, written as DEF),
runs/pictures/dcmp_top_routed.png by the same script from the routed
database of top-route-16's first ECO round before fill (5_2_route.odb,
written as DEF), and
runs/pictures/dcmp_engine_routed.png from the routed database of
engine-route-1.
