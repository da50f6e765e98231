# Kohat-DCMP

Kohat-DCMP is a four-engine LZS packet decompressor (ANSI X3.241, history kept
across packets, 16 flows) for IHP SG13G2. It takes compressed packets on a
64-bit AXI4-Stream ingress at 117.5 MHz and returns the expanded packets in
arrival order on a 64-bit AXI4-Stream egress at 125 MHz. The engine
(dcmp_engine) is a hardened partition placed four times in the top
(dcmp_top), which holds the dispatcher, eight history banks, four reorder
banks and the asynchronous egress FIFO, 20 SRAM macros in all.

![Routed top](runs/pictures/dcmp_top_routed.png)

The picture shows the routed top of run top-patch-3 without its fill cells
(flow/dcmp_top/picture.py): engines in the middle, history banks in the north
and south strips, reorder banks on the east edge and the fuse keep-out at the
north-east corner. The placed top is in runs/pictures/dcmp_top_placed.png and
the routed engine in runs/pictures/dcmp_engine_routed.png.

Both levels are signed off: each ends in SIGNOFF PASS, the top on
top-patch-3. The RTL is frozen at commit d4f7fc7. `make signoff` from an
empty build folder (run top-route-10) signs off the engine again, but its
top fails on 8 slew pins at the ends of long nets over the engines
(signoff/pending row dcmp_top:electrical); top-patch-3 was made by earlier
ECO rounds, which the present stages do not rebuild. The layer-RC
correlation and the top's cell count are also open (below). The strict
antenna check passes on top-route-10 and fails on top-patch-3.

- The engine is signed off. Its whole sign-off run on the database rebuilt
  from an empty build folder (run engine-route-4, flow of commit d494421)
  ends in SIGNOFF PASS with 28 checks, last on commit 2c550fe with the
  present testbench (mutants 30 of 30 and 20 of 20, coverage 100% and
  100%).
- The top is signed off. Its whole sign-off run on top-patch-3
  (`--record`, repository at commit 94a4b68) ends in SIGNOFF PASS with 30
  checks. Setup passes at every corner (+0.093 ns at the slow corner).
  Hold passes (+0.064 ns at the fast corner). Slew passes. The
  gate-level simulation passes all 24 runs. DRC is 0 (the kit's main
  rules) and LVS is clean. runs/signoff.csv holds its figures. top-patch-2,
  the same layout without the SRAM clock buffer, also ended in SIGNOFF
  PASS (commit 0d8b10e).
- How the top got there: top-route-5 (RTL d4f7fc7, flow eb5cce8) was
  repaired by the ECO stage on the routed database in six rounds, each
  made by the stage as it stood then (top-eco-1 to 5, then top-eco-6b with
  the stage of 9c07a4a and a setup margin of 0.6 ns). Each round extracts
  the routed top as sign-off does and repairs it, and then has the flow's
  detailed routing route every net again. top-eco-6b left 4 pins 0.006 ns
  over the slew limit. The patch stage (commits 74917a1 and 0d8b10e) then
  gave each of the two nets a size-8 buffer beside its driver. It routed
  only those 4 nets, with every other wire held where it was, so no
  untouched wire moved: top-patch-2.
- Held routing: a scratch session makes every routed net a special net of
  its own boxes, patch boxes included, and routes the touched nets among
  them (flow/common/eco_held_route.py). eco_held_merge.py writes their
  routing back and checks that nothing else changed. The first patch
  (top-patch-1) missed the router's patch boxes and failed on one Metal2
  spacing. extract_parasitics drops every patch box of a database, so a
  held ECO round takes its held wiring from its input DEF. Held routing
  of a whole round (462 to 1,150 nets, top-eco-9) stopped at 62 and 81
  router violations, so the rounds keep the flow's detailed routing.
- top-patch-3 (patch stage of commit 87797d6 on top-eco-6b) also puts
  a buffer on the clock pin of reorder bank 0 port B, whose lead was
  1.008 ns. scripts/clock_slew.tcl now passes at every corner in both
  modes: every SRAM port leads its registers by 0.805 to 0.988 ns at the
  slow corner, and reorder bank 0 port B by 0.902 ns.
- `make signoff` runs four rounds of the present stage from the flow's
  routed top (`ECO_ROUNDS = 4`) and then the patch. The patch routes
  again, with every other wire held, each net that the last round's
  routing left in a violation. Its lists of nets to buffer and SRAM clock
  pins to delay are empty by default. With `auto` it picks them from the
  last round (flow/common/eco_patch_pick.tcl): on top-eco-6b it picks the
  two nets and the pin of top-patch-3. On top-route-10 its 8 nets stopped
  the held routing (below).
- A build from an empty folder, run top-route-10 (`make signoff` in a
  fresh clone, ECO rounds of commit 9c4beaa, patch of commit 559a3f4),
  ends with the engine signed off and the top in SIGNOFF FAIL. The top
  meets setup and hold at every corner (+0.099 ns setup at the slow
  corner, +0.072 ns hold at the fast corner), DRC is 0 and the gate-level
  simulation passes. It fails electrical on 8 slew pins (below). Its lvs,
  levels and record checks failed, most likely because the two levels'
  sign-off ran side by side: the top's run found no finished run of the
  engine, so it could neither take the engine's GDS as clean nor count
  the engines' power (not confirmed by a rerun). The Makefile now runs the engine's sign-off first. The top's
  sign-off was not run again (the session ended).
  - Its engine is bit for bit the signed-off engine-route-4, and its
    whole sign-off run ends in SIGNOFF PASS with 28 checks and the same
    figures.
  - Its top is bit for bit top-route-5 up to the placement's repair of
    slew. With the new setup repair the placed top reads -0.030 ns, and
    the tree's repair ends at +0.007 ns (top-route-5: -0.246 ns).
  - The ECO stage's extraction read -0.841 ns of setup before round 1,
    +0.088 ns after round 2 and +0.030 ns after round 3. Each of rounds
    2 to 4 left 4 to 6 Metal4 shorts on one net, net39109, which runs on
    Metal5 inside the top edge of history bank 5's macro and drops onto
    its Metal4 supply pins. The patch routed that net again cleanly with
    every other wire held.
  - 8 pins stay over the slew limit at the slow corner, worst 1.283 ns
    against 0.75 ns. Each ends a net of 2.2 to 2.9 mm that runs over an
    engine from a size-8 buffer. The engine cluster has no rows, so the
    rounds took out the repeaters that the legalizer had moved off such
    routes. The patch found room on those routes only near their loads,
    and its held routing of the buffered nets did not converge.
  - The top's signed-off layout therefore stays top-patch-3, which the
    present stages do not rebuild. The miss stands in signoff/pending
    (dcmp_top:electrical).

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
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | engine-route-4, flow d494421; again on 2c550fe with the present testbench |
| Engine setup, slow and fast | 0 or better | +0.218 and +2.942 ns | engine-route-4 |
| Engine hold, slow and fast | 0 or better | +0.238 and +0.039 ns | engine-route-4 |
| Engine DRC, LVS | clean | 0 and clean (KLayout decks of the kit) | engine-route-4 |
| Engine IR drop | 1.5% share of 3% | 0.108% VSS, 0.038% VDD (fed at its TopMetal1 pins) | engine-route-4 |
| Engine power, workload | | 35.7 mW | engine-route-4 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | top-patch-3, sign-off run with `--record` (repository at commit 94a4b68); top-patch-2 also SIGNOFF PASS (0d8b10e) |
| Top setup, slow and fast | 0 or better | +0.093 ns and +2.538 ns (typical +1.820 ns); top-eco-6b +0.094 ns; top-eco-6 (margin 0.3 ns): -0.123 ns (19 endpoints); top-eco-5: -0.184 ns (54); top-route-5 before the ECO: -0.669 ns (490) | top-patch-3 |
| Top hold, slow and fast | 0 or better | +0.077 and +0.064 ns | top-patch-3 |
| Flat timing (scripts/flat_timing.tcl) | 0 or better | setup +0.093 ns (slow) and +2.538 ns (fast), hold +0.077 and +0.047 ns, func mode; worst paths across an engine boundary +0.704 ns setup (slow) and +0.211 ns hold (fast); shift mode passes | top-patch-3 with engine-route-4, the flow's standard-cell Liberty (scripts of commit dc56df0) |
| Top DRC, LVS | clean | DRC 0 (the kit's main rules, as at a release; extra rules and density not run), LVS clean; router 0 violations | top-patch-3 |
| Top IR drop | 1.5% share of 3% | 0.092% (static, fed at the TopMetal2 pins) | top-patch-3 |
| Top power, workload | | 230.6 mW at the typical corner (each engine counted with the 35.7 mW of its own run) | top-patch-3 |
| Placed setup WNS, slow corner | -0.43 ns clk_core, -0.40 ns clk_egress | engine +0.59 ns; top -0.030 ns clk_core (TNS -0.06 ns) and +0.731 ns clk_egress, after the placement's setup repair (ideal clocks, flow estimates, flow/dcmp_top/report_place.tcl), and +0.007 ns after the tree's repair; before the placement's setup repair -2.60 ns (top-route-5) | engine-place-1; top-route-10 (`make signoff` from an empty build folder, commit 217f7f6) |
| SRAM clock lead | 0.8 to 1.0 ns, slew under 0.2 ns | engine 0.926 to 0.940 ns by scripts/clock_slew.tcl, slew under 0.05 ns; top 0.805 to 0.988 ns by scripts/clock_slew.tcl's per-port registers at the slow corner, slew under 0.08 ns (top-eco-6b: reorder bank 0 port B at 1.008 ns); the floorplan report's leads over all of each macro's registers pass | engine-route-4; top-patch-3 |
| Engine tree | fanout 8 | insertion 1.487 / 1.679 / 1.765 ns, skew 0.278 ns, 131 hold buffers | engine-route-4 (scripts/clock_floorplan_report.tcl) |
| Top tree | balanced to the engines' views | target 3.630 ns, 324 pad buffers, 292 hold buffers (top-route-5); the ECO chained 8 far leaf nets with 20 buffers (top-eco-1), delayed clock leaves whose registers miss setup (top-eco-3 to 6b) and trimmed SRAM clocks, by lead buffers and by taking out trunk pad buffers (top-eco-6b); clock slew at register pins 107 ps at most, port skew 0.275 ns; sign-off's clocks check passes | top-route-5, top-eco-1 to top-eco-6b |
| Engine starting utilization | 54% | 54.6% (58.9% routed) | engine-place-1, engine-route-4 |
| Outlines | engine about 1,300 x 780 um, top about 1.6:1 | engine 1,344.96 x 808.92 um, top 4,436.64 x 2,710.26 um (1.64:1), keep-out 542.40 um square | engine-route-4, top-route-4 |
| Channels between engines | 40 um at most | 39.84 and 37.80 um | top-route-5 (scripts/clock_floorplan_report.tcl) |
| Top routing | no overflow, no violation | 0 violations; 10.37 m of wire, 558,622 vias; the patch routed 6 nets with every other wire held | top-patch-3 |
| History fetch, uncontended | 7 cycles | 7 stages, 5 cycles port to port | a directed simulation of the crossbar on 810e0d3, outside the repository |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | engine-route-4 (on 2c550fe), top-patch-3 (sign-off's coverage check) |
| Mutants, all and control | 26 of 30, 14 of 20 | engine 30 and 20; top 26 and 17 | engine-route-4 (on 2c550fe), top-patch-3 |
| Layer RC against OpenRCX | 3% mean, 10% worst | engine, fitted table: mean -1.45% (placement) and -0.65% (global route); 16 and 17 port paths over 10%, worst +23.0% and -19.5%; top, same table: mean -4.28% and -2.12% (4.87% and 3.18% absolute), 361 and 11 paths over 10%, worst -14.00% and -12.71% | engine-route-4, top-patch-3 (scripts/rc_correlation.py) |
| Stage margins | every endpoint that meets a stage with its margin passes | engine held with 2.40, 0.85 and 0.90 ns; top held at placement (2.40 ns), after the tree (0.85 ns) and at global route (0.90 ns), each stage's database against sign-off on the ECO's result | engine-route-4, top-eco-1 to top-eco-6b (scripts/stage_margins.py) |

## Closed and open

Closed: the specification, interface and review table (doc/), the reference
model and cases, the Murphi protocol models (`make model`), the full RTL of
both levels (frozen), the testbench (12 runs, all passing, with coverage and
mutants in CI), the technology set-up, constraints by mode, both
floorplans, both levels to GDS, each with a whole sign-off run that ends in
SIGNOFF PASS (engine-route-4; top-patch-3), the top's ECO stage and patch
stage, and the project's own checks (scripts/, `make checks`), run on both
levels.

Open; the first three items are listed in signoff/pending with their
figures:

- dcmp_top:electrical on the clean build (top-route-10): 8 slew misses on
  long nets over the engines (above). Repeaters along such routes need
  points off the engines with room in the rows. The ECO rounds' repeaters
  (eco_wires.tcl) still use evenly spaced points; the patch already looks
  for room.
- antenna_strict: 3 gates of top-patch-3 over an antenna ratio of 220 by
  the kit's deck with only diodes counted (below); top-route-10, built
  with the ECO stage's boundary diodes, passes (worst 215.1).
- top_cells, the top's cell count, and layer_rc, the correlation of layer RC
  (engine: 16 and 17 short port paths over 10%; top: mean absolute errors
  of 4.87% at placement and 3.18% at global route, estimates short on the
  long channel wires; top-patch-3).
- The engine is not taken through the ECO stage. A trial round of the
  present stage on its finish stage (engine-eco-3) finds no long wire,
  clock leaf or SRAM clock to repair; it would only upsize 308 drivers
  and buffer 199 nets to hold slew 20% under the limit, which the
  engine's sign-off does not need. Its figures differ from the engine's
  sign-off (setup +0.178 against +0.218 ns at the slow corner); the
  cause was not traced.
- Held routing of a whole ECO round stops with 62 to 81 router
  violations (top-eco-9). The violations were not located. The rounds
  therefore keep the flow's detailed routing of every net, which moves
  long wires that they did not repair by 0.1 to 0.3 ns.
- The held routing of the patch's buffered nets on top-route-10 stayed at
  2 violations for 10 to 57 passes (commits 9d3076f and 294afbb). The
  violations were not located.

Not checked, or checked only in part, at the top (top-patch-3):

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
  diodes counted) fails top-patch-3 on 3 gates over a ratio of 220
  (273.7 at most), fanout buffers on engine outputs whose nets have no
  diode; 7 more are at 200 to 215. The ECO stage now adds those diodes,
  and top-route-10 passes: 10 gate shapes over 200, none over 220
  (signoff/pending row antenna_strict).
- Density: the kit's density rules fail on top-patch-3, which has no
  metal fill (Metal2 15.5%, Metal5 11.6% against at least 35%; run
  record top-patch-1, section 10).
- Clock slew at register clock pins: scripts/clock_slew.tcl holds clock pins
  to a limit only where the SDC sets `set_max_transition -clock_path`, which
  the constraints do not, so it judges only the SRAM clock pins; on
  top-route-5 it passed the typical corner where sign-off's clocks check
  found 411 ps. Sign-off's clocks check passes on top-eco-1 to top-patch-3.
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
| doc/ | specification, interface and design review |
| runs/ | the run table, run records, pictures and runs/signoff.csv (written by `signoff run --record`) |
| scripts/ | the project's own checks beside sign-off |
