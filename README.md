# Kohat-DCMP

Kohat-DCMP is a four-engine LZS packet decompressor (ANSI X3.241, history kept
across packets, 16 flows) for IHP SG13G2. It takes compressed packets on a
64-bit AXI4-Stream ingress at 117.5 MHz and returns the expanded packets in
arrival order on a 64-bit AXI4-Stream egress at 125 MHz. The engine
(dcmp_engine) is a hardened partition placed four times in the top
(dcmp_top), which holds the dispatcher, eight history banks, four reorder
banks and the asynchronous egress FIFO, 20 SRAM macros in all.

![Routed top](runs/pictures/dcmp_top_routed.png)

The picture shows the routed top of run top-route-11 without its fill
cells (flow/dcmp_top/picture.py): engines in the middle, history banks in
the north and south strips, reorder banks on the east edge and the fuse
keep-out at the north-east corner. The placed top is in
runs/pictures/dcmp_top_placed.png and the routed engine in
runs/pictures/dcmp_engine_routed.png.

Both levels are signed off on the layouts that the present flow builds
from an empty build folder: the engine of run engine-route-5 (commit
b1f8afd) and the top of run top-route-11, which holds that engine (ECO
rounds of commit b1f8afd, patch of commit 3cc2d02). Each ends its whole
sign-off run in SIGNOFF PASS. The RTL is frozen at commit d4f7fc7. Three
items are still open (below): the SRAM clock lead of one reorder bank,
which the project's own clock checks fail by 6 to 7 ps; the layer-RC
correlation; and the top's cell count.

- The engine is signed off. engine-route-5 ends its whole sign-off in
  SIGNOFF PASS with 27 checks (setup +0.252 ns, hold +0.041 ns, mutants
  30 of 30 and 20 of 20, coverage 100%), after a run with `--record`
  renewed the engine's rows of runs/signoff.csv.
- The top is signed off. top-route-11's whole sign-off run (clone at
  commit 3cc2d02, run with `--record`) ends in SIGNOFF PASS with 29
  checks passed (lock, not applicable in the build's clone, passes in the
  repository). Setup passes at every corner (+0.289 ns at the slow
  corner). Hold passes (+0.075 ns at the fast corner). Slew passes. The
  gate-level simulation passes all 24 runs. DRC is 0 (the kit's main
  rules) and LVS is clean. runs/signoff.csv holds its figures.
- How top-route-11 was made: `make signoff` in a fresh clone with an
  empty build folder built both levels and the top's first ECO round;
  each level has its own layer-RC table (commit 7fad680). After a stop,
  `make eco-dcmp_top` in the same folder ran rounds 2 to 4 and the
  patch, and the top's sign-off and the own checks ran by their own
  commands (`signoff run --record`, the check targets). On the ECO
  stage's extraction, the rounds took setup at the slow corner from
  -1.240 ns before round 1 to +0.015 ns after round 3; round 4's routing
  left 4 Metal4 shorts on two nets at a history bank's top edge. The
  patch routed those two nets again with every other wire held, and put
  one size-8 buffer on each of 12 nets over the slew limit. Its first try
  stopped on 1 Metal2 spacing violation, after one diode found no site
  clear of the held wires within 8 um; with a reach of 20 um (commit
  3cc2d02) it routed the 26 touched nets to 0 violations (run record
  top-route-11).
- The project's own checks on top-route-11: strict antenna, TopMetal2,
  scan shift, reset-X, flat timing and stage margins pass. The clock
  slew check and the floorplan and clock report fail on reorder bank 1,
  whose SRAM clock leads its registers by 1.006 to 1.007 ns against 0.8
  to 1.0 ns. The patch's pick finds this pin, but the top's patch pin
  list is empty by default.
- The earlier signed-off top, top-patch-4 (SIGNOFF PASS, 30 checks,
  commit 2888d64), was built by the flow before the layer-RC tables with
  engine-route-4 inside. The present flow does not rebuild it.
- Held routing: a scratch session makes every routed net a special net of
  its own boxes, patch boxes included, and routes the touched nets among
  them (flow/common/eco_held_route.py). eco_held_merge.py writes their
  routing back and checks that nothing else changed. A held wire over a
  new cell's pin leaves the pin no access, so the patch moves each new
  cell to the nearest site that no held wire blocks (buffers within
  100 um, diodes within 20 um); a cell that finds none releases the nets
  over it, whose routing can then meet held wires (top-route-11's first
  patch). Held routing of a whole round (462 to 1,150 nets, top-eco-9)
  stopped at 62 and 81 router violations, so the rounds keep the flow's
  detailed routing.
- The record check compares with runs/signoff.csv. top-route-11 has 4,888
  excepted endpoints against top-patch-4's 4,906, and 51,990 timed
  endpoints against 51,999, with the same 10,820 flip-flops; engine-route-5
  has 1,242 against engine-route-4's 1,234. The cause of these
  differences was not traced.

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run that made it (records in runs/). Sign-off figures
are extracted, at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, workload | 6,000 bytes per 1,000 clk_core cycles | 6,312 (bench on RTL and netlists) | engine-route-4, top-route-4; RTL d4f7fc7 |
| COPY_LANES | 4 planned, 2 to 4 accepted | 4 | |
| Engine cells | 17,000 (ceiling 34,000) | 24,821 synthesized, 22,240 without ABC buffers | engine-route-4 |
| Top cells, own logic | 14,000 (ceiling 28,000) | 40,093 synthesized, 33,535 without buffers, 10,820 flip-flops (sign-off's size figures; over, signoff/pending row top_cells) | top-route-5, d4f7fc7 |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (lock not applicable in the build's clone) | engine-route-5, commit b1f8afd; engine-route-4 (the engine of top-patch-4): 28 checks |
| Engine setup, slow and fast | 0 or better | +0.252 and +2.993 ns (engine-route-4: +0.218 and +2.942 ns) | engine-route-5 |
| Engine hold, slow and fast | 0 or better | +0.244 and +0.041 ns (engine-route-4: +0.238 and +0.039 ns) | engine-route-5 |
| Engine DRC, LVS | clean | 0 and clean (KLayout decks of the kit) | engine-route-5, engine-route-4 |
| Engine IR drop | 1.5% share of 3% | 0.035% VSS, 0.029% VDD (fed at its TopMetal1 pins; engine-route-4: 0.108% and 0.038%) | engine-route-5 |
| Engine power, workload | | 35.7 mW | engine-route-5, engine-route-4 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (lock not applicable in the build's clone) | top-route-11, sign-off run at commit 3cc2d02; top-patch-4 (flow before commit 7fad680) SIGNOFF PASS, 30 checks (2888d64) |
| Top setup, slow and fast | 0 or better | +0.289 ns and +2.530 ns (typical +1.834 ns); top-patch-4 +0.100 ns; top-eco-6 (margin 0.3 ns): -0.123 ns (19 endpoints); top-route-5 before the ECO: -0.669 ns (490) | top-route-11 |
| Top hold, slow and fast | 0 or better | +0.092 and +0.075 ns (typical +0.112 ns); top-patch-4 +0.121 and +0.071 ns | top-route-11 |
| Flat timing (scripts/flat_timing.tcl) | 0 or better | setup +0.252 ns (slow, inside an engine) and +2.530 ns (fast), hold +0.092 and +0.044 ns, func mode; worst setup path across an engine boundary +1.265 ns (slow); shift mode passes | top-route-11 with engine-route-5 (scripts of commit 3cc2d02) |
| Top DRC, LVS | clean | DRC 0 (the kit's main rules, as at a release; extra rules and density not run), LVS clean; router 0 violations | top-route-11 |
| Top IR drop | 1.5% share of 3% | 0.103% VSS, 0.068% VDD (static, fed at the TopMetal2 pins); top-patch-4 0.111% | top-route-11 |
| Top power, workload | | 230.6 mW at the typical corner (each engine counted with the 35.66 mW of engine-route-5) | top-route-11 |
| Placed setup WNS, slow corner | -0.43 ns clk_core, -0.40 ns clk_egress | engine +0.59 ns; top -0.030 ns clk_core (TNS -0.06 ns) and +0.731 ns clk_egress, after the placement's setup repair (ideal clocks, flow estimates, flow/dcmp_top/report_place.tcl), and +0.007 ns after the tree's repair; before the placement's setup repair -2.60 ns (top-route-5) | engine-place-1; top-route-10 (`make signoff` from an empty build folder, commit 217f7f6) |
| SRAM clock lead | 0.8 to 1.0 ns, slew under 0.2 ns | engine 0.886 to 0.916 ns by scripts/clock_slew.tcl (slow corner, func), slew under 0.05 ns; top: reorder bank 1 leads by 1.007 ns (scripts/clock_slew.tcl) and 1.006 ns over all 86 of its registers (the floorplan report), not met by 6 to 7 ps; every other top SRAM clock 0.881 to 0.989 ns, slew under 0.04 ns (top-patch-4: 0.851 to 0.990 ns, met) | engine-route-5; top-route-11 |
| Engine tree | fanout 8 | insertion 1.487 / 1.679 / 1.765 ns, skew 0.278 ns, 131 hold buffers | engine-route-4 (scripts/clock_floorplan_report.tcl) |
| Top tree | balanced to the engines' views | target 3.630 ns, 324 pad buffers, 292 hold buffers (top-route-5); the ECO rounds chain far leaf nets, delay clock leaves whose registers miss setup and move SRAM clocks (top-route-11: 9 clock nets chained in round 1, 1 in round 4); clock slew at register pins 98 ps at most (typical corner), port skew 0.191 ns (slow); sign-off's clocks check passes | top-route-5, top-route-11 |
| Engine starting utilization | 54% | 54.6% (58.9% routed) | engine-place-1, engine-route-4 |
| Outlines | engine about 1,300 x 780 um, top about 1.6:1 | engine 1,344.96 x 808.92 um, top 4,436.64 x 2,710.26 um (1.64:1), keep-out 542.40 um square | engine-route-4, top-route-4 |
| Channels between engines | 40 um at most | 39.84 and 37.80 um | top-route-5, top-route-11 (scripts/clock_floorplan_report.tcl) |
| Top routing | no overflow, no violation | 0 violations; 10.46 m of wire, 569,993 vias; the patch routed 26 nets with every other wire held | top-route-11 |
| History fetch, uncontended | 7 cycles | 7 stages, 5 cycles port to port | a directed simulation of the crossbar on 810e0d3, outside the repository |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | engine-route-5, top-route-11 (sign-off's coverage check) |
| Mutants, all and control | 26 of 30, 14 of 20 | engine 30 and 20; top 26 and 17 | engine-route-5, top-route-11 |
| Layer RC against OpenRCX | 3% mean, 10% worst | engine with size-4 port buffers: 1.86% (placement) and 2.12% (global route) mean absolute error, 7 and 11 port paths over 10%, worst +42.45% (engine-route-4: 2.34% and 2.09%, 16 and 17 paths); top with its own table, fitted on the same layout: 2.84% and 3.03%, 19 and 28 paths over 10%, worst +13.80%; with the engine's table 5.87% and 3.95%, 262 and 21 paths; top-route-11, built with its own table: 1.88% and 2.21%, 9 and 39 paths over 10%, worst +12.77% (egress_tready) and +34.97% (27 dispatch paths estimated up to 2.2 ns slow at global route, cause not traced). Not met | engine-route-5, top-patch-4, rc-fit-1, top-route-11 (scripts/rc_correlation.py) |
| Stage margins | every endpoint that meets a stage with its margin passes | engine held with 2.40, 0.85 and 0.90 ns; top held at placement (2.40 ns), after the tree (0.85 ns) and at global route (0.90 ns), each stage's database against sign-off on the final layout (25,989 endpoints) | engine-route-4, top-route-11 (scripts/stage_margins.py) |

## Closed and open

Closed: the specification, interface, integration notes and review table
(doc/), the reference model and cases, the Murphi protocol models (`make
model`), the full RTL of both levels (frozen), the testbench (12 runs, all
passing, with coverage and mutants in CI), the technology set-up with each
level's layer RC, constraints by mode, both floorplans, both levels to GDS
from an empty build folder by `make signoff` with a whole sign-off run
that ends in SIGNOFF PASS (engine-route-5 and top-route-11), the top's ECO
stage and patch stage, the hand-off views (`make handoff`), and the
project's own checks (scripts/, `make checks`), run on both levels.

Open; the first three items are listed in signoff/pending with their
figures:

- sram_clock_lead, the SRAM clock lead at the top: reorder bank 1 leads
  its registers by 1.006 to 1.007 ns against 0.8 to 1.0 ns (finding 9),
  so the project's clock slew check and floorplan report fail on
  top-route-11. Sign-off
  passes (its clocks check does not judge the lead). The patch's pick
  finds the pin; the top's patch pin list (`ECO_PATCH_PINS_dcmp_top`) is
  empty by default, since top-route-10's rounds left every lead in the
  band. A trial of the patch with the pin picked (run record
  top-route-11, section 9) routed clean and read reorder bank 1's leads
  at 0.942 and 0.873 ns (slow corner, func mode, the flow's extraction).
  Setting `ECO_PATCH_PINS_dcmp_top = auto`, then the patch and the top's
  sign-off again, is next; it has not been run.
- top_cells, the top's cell count.
- layer_rc, the correlation of layer RC. Three attempts have missed the
  10% bound on single paths: the engine's table on both levels, the top's
  own table, and the engine's size-4 port buffers (engine 7 and 11 port
  paths over 10%; top, in sample, 19 and 28, most from egress_tready).
  The remaining misses of those come from wires that run alone on the
  upper layers, whose capacitance is a little over half of what a
  layer's table gives (run record rc-fit-1). top-route-11, the first top
  built with its own table, has 1.88% and 2.21% mean absolute error and
  9 and 39 paths over 10%: egress_tready at both stages, and at global
  route 27 dispatch paths (from u_dispatch.read_bytes and taken_flow)
  that the global route's database times up to 2.2 ns slower than
  sign-off, for a cause not traced.
- The engine is not taken through the ECO stage. A trial round of the
  stage on its finish stage (engine-eco-3) finds no long wire, clock leaf
  or SRAM clock to repair; it would only upsize 308 drivers and buffer
  199 nets to hold slew 20% under the limit, which the engine's sign-off
  does not need. Its figures differ from the engine's sign-off (setup
  +0.178 against +0.218 ns at the slow corner on engine-route-4); the
  cause was not traced.
- Held routing of a whole ECO round stops with 62 to 81 router
  violations (top-eco-9). The violations were not located. The rounds
  therefore keep the flow's detailed routing of every net.
- Each round's routing of top-route-10 and top-route-11 left Metal4
  shorts on one or two nets along a history bank's top edge, against the
  macro's supply pins; only the patch's held routing clears them.
- The ECO rounds' repeaters (eco_wires.tcl) still use evenly spaced
  points along a long route; the legalizer moves those that fall on an
  engine, and the rounds take them out (40 of 58, 38 of 42 and 38 of 40
  in top-route-11's rounds 2 to 4). The patch's corner points are not
  used by the rounds.

Not checked, or checked only in part, at the top (top-route-11):

- A later revision of the standard-cell Liberty. The kit's own folder
  holds revision 0.1.4 of the cells' views; the flow, sign-off and the
  project's checks read the flow platform's 0.1.3, which the technology
  set-up copies. Flat timing with 0.1.4 read -0.075 ns at the slow corner
  in func mode (12 endpoints under zero, 8 inside the engines), about 1%
  slower a stage. Neither level has been timed with 0.1.4 otherwise.

- DRC ran the kit's main rules only (`[decks] extra_rules = false`, as a
  release of over 10,000 cells does), and no density rules: the GDS has no
  metal fill.
- Antennas at the engine boundary: the engine's abstract LEF carries no
  antenna areas, so sign-off's antenna check leaves those gates out. The
  project's own check (scripts/antenna_strict.py, the kit's deck with only
  diodes counted) passes top-route-11: 14 gate shapes over the deck's 200,
  worst 206.4, none over 220 (top-patch-4: 10, worst 215.1). The ECO
  stage adds diodes at the engine boundary. top-patch-3, which had no such diodes, failed it on 3 gates
  over 220 (273.7 at most).
- Density: the GDS has no metal fill. The kit's density rules failed on
  top-patch-3 (Metal2 15.5%, Metal5 11.6% against at least 35%; run
  record top-patch-1, section 10) and were not run on top-patch-4 or
  top-route-11.
- Clock slew at register clock pins: scripts/clock_slew.tcl holds clock pins
  to a limit only where the SDC sets `set_max_transition -clock_path`, which
  the constraints do not, so it judges only the SRAM clock pins; on
  top-route-5 it passed the typical corner where sign-off's clocks check
  found 411 ps. Sign-off's clocks check passes on top-eco-1 to top-patch-4
  and on top-route-11.
- Corner RC in the flow: the layer table was fitted to sign-off's
  slow-corner extraction (1.12 times the extracted capacitance) and serves
  every corner, and the flow's final report reads one nominal SPEF for
  both corners; only the ECO stage scales the extraction for each corner
  as sign-off does (top-eco-1 on).

## Use


The project needs the tools of the machine image: OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys, Verilator, Icarus
Verilog and OpenROAD, and `signoff`, the project's sign-off command. Only a
`signoff` run that ends in SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case check, lock, design, bench, coverage and mutants at both levels, the four-state reset check, the engine through placement with its constraint, macro, supply, floorplan and scan checks, and `signoff run --early` on the placed engine and on the top's synthesized netlist (about 16 minutes) |
| `make ci-place-dcmp_top` | the top through placement with the same checks (about 40 minutes, outside CI) |
| `make cases` | regenerates tests/cases from model/gen_cases.py |
| `make model` | runs the Murphi models (installs rumur if it is missing) |
| `make place` | both levels through detailed placement |
| `make signoff` | both levels to GDS, then the engine's whole sign-off, then the top's beside the strict antenna check (`JOBS` workers for each sign-off), then the rest of the project's own checks (`make checks` runs them all) |
| `make handoff` | after `make signoff`: the top's views for chip integration in build/handoff (GDS, abstract LEF, netlist, Liberty and sign-off's SPEF for each corner, flat constraints for each mode and corner, MANIFEST); see doc/integration.rst |
| `make signoff-LEVEL` | the whole sign-off of one level on what is built (the engine's first: the top's reads it) |
| `make eco-patch-LEVEL` | the ECO stage's patch alone, on its rounds as they stand |
| `make eco-LEVEL` | the level to its finish stage, then the ECO stage on the routed level, in four rounds (a round that ended is kept while its inputs are unchanged, so a stopped stage goes on from the next round): extraction, repeaters along long routed nets, fewer buffers on buffer strings, delays ahead of clock leaves and SRAM clocks, repair by sizing, slew and hold buffers, far clock chains, port buffers, then the flow's detailed routing again; then the patch (`ECO_PATCH_NETS`, `ECO_PATCH_PINS`, picked from the last round when `auto`), routed with every other wire held (the top's final layout, in build/dcmp_top/eco/results; `make signoff` runs it). With `ECO_ROUTE=none` a round only reports what it would do; `ECO_ROUTE=held` routes a round's nets with every other wire held |

`build/` may be a link to a folder outside the checkout. Stages of the flow
run again only when the content of their inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench and the four-state reset test |
| model/ | the Python reference model, workload, cycle model and Murphi models |
| tests/cases/ | testbench inputs and expected outputs, generated by model/gen_cases.py |
| flow/ | technology set-up, constraints and ORFS hooks for each level |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the run table, run records, pictures and runs/signoff.csv (written by `signoff run --record`) |
| scripts/ | the project's own checks beside sign-off |
