# Kohat-DCMP

Kohat-DCMP is a four-engine LZS packet decompressor (ANSI X3.241, history kept
across packets, 16 flows) for IHP SG13G2. It takes compressed packets on a
64-bit AXI4-Stream ingress at 117.5 MHz and returns the expanded packets in
arrival order on a 64-bit AXI4-Stream egress at 125 MHz. The engine
(dcmp_engine) is a hardened partition placed four times in the top
(dcmp_top), which holds the dispatcher, eight history banks, four reorder
banks and the asynchronous egress FIFO, 20 SRAM macros in all.

![Routed top](runs/pictures/dcmp_top_routed.png)

The picture shows the routed top of run top-patch-4 without its fill cells
(flow/dcmp_top/picture.py): engines in the middle, history banks in the north
and south strips, reorder banks on the east edge and the fuse keep-out at the
north-east corner. The placed top is in runs/pictures/dcmp_top_placed.png and
the routed engine in runs/pictures/dcmp_engine_routed.png.

Both levels have been signed off, each with a run that ends in SIGNOFF
PASS, but the signed-off pair no longer matches what the present commit
builds. The pair is the engine of engine-route-4 and the top of
top-patch-4, which holds that engine: the build of `make signoff` from an
empty build folder (run top-route-10, whose ECO rounds are the stage of
commit 9c4beaa), with the patch stage done again at commit 5eb5ac8.
Since then the flow of both levels has changed: each level has its own
layer-RC table (commit 7fad680), and the engine's port buffers are of size
4 (commit b1f8afd), which leaves 7 and 11 of the engine's worst 2,000
paths off by more than 10% in the layer-RC correlation, against 16 and
17. The engine that the present commit builds is signed off (run
engine-route-5, SIGNOFF PASS). Its top is being built by `make signoff`
from an empty build folder (run top-route-11) and is not signed off yet.
The RTL is frozen at commit d4f7fc7. The layer-RC correlation and the
top's cell count are still open (below).

- The engine is signed off. engine-route-5, the engine of commit b1f8afd
  built from an empty build folder, ends its whole sign-off in SIGNOFF
  PASS with 27 checks (setup +0.252 ns, hold +0.041 ns, mutants 30 of 30
  and 20 of 20, coverage 100%), after a run with `--record` renewed the
  engine's rows of runs/signoff.csv. engine-route-4, the engine inside
  top-patch-4, was signed off the same way (28 checks, lock included),
  and the same clone rebuilt it bit for bit at commit 46019e3.
- The top of top-patch-4 is signed off. Its whole sign-off run (repository
  at commit 2888d64) ends in SIGNOFF PASS with 30 checks passed (lock,
  not applicable in the build's clone, passes in the repository).
  Setup passes at every corner (+0.100 ns at the slow corner). Hold passes
  (+0.071 ns at the fast corner). Slew passes. The gate-level simulation
  passes all 24 runs. DRC is 0 (the kit's main rules) and LVS is clean.
  runs/signoff.csv holds its figures (written by a run with `--record` on
  the same layout).
- How top-patch-4 was made: `make signoff` in a fresh clone with an empty
  build folder (run top-route-10) built both levels; the engine came out
  bit for bit the signed-off engine-route-4. The top's four ECO rounds
  (the stage of commit 9c4beaa) met setup and hold, but left 8 pins over
  the slew limit (worst 1.283 ns against 0.75 ns). Each was the only load
  of a net that joined two sides of the engine cluster across an engine,
  where there are no rows for a repeater. The patch stage of commit
  5eb5ac8 then put one size-8 buffer on each of those nets, at the corner
  of its pins' box that lies off the engines, in the rows round the
  cluster. It routed only the 17 touched nets, with every other wire held
  where it was, and ended with 0 violations (run record top-patch-4).
- Held routing: a scratch session makes every routed net a special net of
  its own boxes, patch boxes included, and routes the touched nets among
  them (flow/common/eco_held_route.py). eco_held_merge.py writes their
  routing back and checks that nothing else changed. A held wire over a
  new cell's pin leaves the pin no access. Routing such held nets again
  left 1 to 8 violations between them and the held wires in five trials,
  so the patch now moves each new cell to the nearest site that no held
  wire blocks.
  Held routing of a whole round (462 to 1,150 nets, top-eco-9) stopped at
  62 and 81 router violations, so the rounds keep the flow's detailed
  routing.
- Before top-patch-4, the top was signed off on top-patch-3 (SIGNOFF PASS,
  30 checks, commit 94a4b68): the earlier ECO rounds top-eco-1 to 6b on
  top-route-5, then patches of two history response nets and one SRAM
  clock pin. The present stages do not rebuild it. top-patch-3 fails the
  project's strict antenna check, which top-route-10's rounds pass.
- `make signoff` runs four rounds of the ECO stage from the flow's routed
  top (`ECO_ROUNDS = 4`) and then the patch. The patch routes again, with
  every other wire held, each net that the last round's routing left in a
  violation, and buffers the nets that it picks from the last round
  (`ECO_PATCH_NETS = auto`, flow/common/eco_patch_pick.tcl): the nets
  with a pin over its slew or capacitance limit.
- top-route-10's first top sign-off ran beside the engine's and failed
  lvs, levels and record as well, since it found no finished run of the
  engine. Run again after the engine's, lvs and levels pass (run record
  top-route-10, section 10). The Makefile runs the engine's sign-off
  first.
- The record check compares with runs/signoff.csv. The figures of
  top-patch-3 stood there before; top-patch-4 has 4,906 excepted
  endpoints against top-patch-3's 4,938, and 51,999 timed endpoints
  against 52,015, with the same 10,820 flip-flops. The cause of the
  difference was not traced. engine-route-5 has 1,242 excepted endpoints
  against engine-route-4's 1,234 and 16,375 timed endpoints against
  16,371; its first sign-off run failed on the record check alone, and a
  run with `--record` renewed the engine's rows.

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
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | top-patch-4, sign-off run at commit 2888d64; top-patch-3 also SIGNOFF PASS, 30 checks (94a4b68) |
| Top setup, slow and fast | 0 or better | +0.100 ns and +2.568 ns (typical +1.876 ns); top-patch-3 +0.093 ns; top-eco-6b +0.094 ns; top-eco-6 (margin 0.3 ns): -0.123 ns (19 endpoints); top-eco-5: -0.184 ns (54); top-route-5 before the ECO: -0.669 ns (490) | top-patch-4 |
| Top hold, slow and fast | 0 or better | +0.121 and +0.071 ns (typical +0.109 ns); top-patch-3 +0.077 and +0.064 ns | top-patch-4 |
| Flat timing (scripts/flat_timing.tcl) | 0 or better | setup +0.100 ns (slow) and +2.568 ns (fast), hold +0.121 and +0.047 ns, func mode; worst setup path across an engine boundary +0.835 ns (slow); shift mode passes | top-patch-4 with engine-route-4, the flow's standard-cell Liberty (scripts of commit 2888d64) |
| Top DRC, LVS | clean | DRC 0 (the kit's main rules, as at a release; extra rules and density not run), LVS clean; router 0 violations | top-patch-4 |
| Top IR drop | 1.5% share of 3% | 0.111% (static, fed at the TopMetal2 pins); top-patch-3 0.092% | top-patch-4 |
| Top power, workload | | 230.1 mW at the typical corner (each engine counted with the 35.7 mW of its own run) | top-patch-4 |
| Placed setup WNS, slow corner | -0.43 ns clk_core, -0.40 ns clk_egress | engine +0.59 ns; top -0.030 ns clk_core (TNS -0.06 ns) and +0.731 ns clk_egress, after the placement's setup repair (ideal clocks, flow estimates, flow/dcmp_top/report_place.tcl), and +0.007 ns after the tree's repair; before the placement's setup repair -2.60 ns (top-route-5) | engine-place-1; top-route-10 (`make signoff` from an empty build folder, commit 217f7f6) |
| SRAM clock lead | 0.8 to 1.0 ns, slew under 0.2 ns | engine 0.926 to 0.940 ns by scripts/clock_slew.tcl, slew under 0.05 ns; top 0.851 to 0.990 ns by scripts/clock_slew.tcl's per-port registers at the slow corner, slew under 0.05 ns (top-patch-3: 0.805 to 0.988 ns; top-eco-6b: reorder bank 0 port B at 1.008 ns); the floorplan report's leads over all of each macro's registers pass | engine-route-4; top-patch-4 |
| Engine tree | fanout 8 | insertion 1.487 / 1.679 / 1.765 ns, skew 0.278 ns, 131 hold buffers | engine-route-4 (scripts/clock_floorplan_report.tcl) |
| Top tree | balanced to the engines' views | target 3.630 ns, 324 pad buffers, 292 hold buffers (top-route-5); the ECO chained 8 far leaf nets with 20 buffers (top-eco-1), delayed clock leaves whose registers miss setup (top-eco-3 to 6b) and trimmed SRAM clocks, by lead buffers and by taking out trunk pad buffers (top-eco-6b); clock slew at register pins 107 ps at most, port skew 0.275 ns; sign-off's clocks check passes | top-route-5, top-eco-1 to top-eco-6b |
| Engine starting utilization | 54% | 54.6% (58.9% routed) | engine-place-1, engine-route-4 |
| Outlines | engine about 1,300 x 780 um, top about 1.6:1 | engine 1,344.96 x 808.92 um, top 4,436.64 x 2,710.26 um (1.64:1), keep-out 542.40 um square | engine-route-4, top-route-4 |
| Channels between engines | 40 um at most | 39.84 and 37.80 um | top-route-5, top-patch-4 (scripts/clock_floorplan_report.tcl) |
| Top routing | no overflow, no violation | 0 violations; 10.45 m of wire, 560,097 vias; the patch routed 17 nets with every other wire held | top-patch-4 |
| History fetch, uncontended | 7 cycles | 7 stages, 5 cycles port to port | a directed simulation of the crossbar on 810e0d3, outside the repository |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | engine-route-4 (on 2c550fe), top-patch-4 (sign-off's coverage check) |
| Mutants, all and control | 26 of 30, 14 of 20 | engine 30 and 20; top 26 and 17 | engine-route-4 (on 2c550fe), top-patch-4 |
| Layer RC against OpenRCX | 3% mean, 10% worst | engine with size-4 port buffers: 1.86% (placement) and 2.12% (global route) mean absolute error, 7 and 11 port paths over 10%, worst +42.45% (engine-route-4: 2.34% and 2.09%, 16 and 17 paths); top with its own table, fitted on the same layout: 2.84% and 3.03%, 19 and 28 paths over 10%, worst +13.80%; with the engine's table 5.87% and 3.95%, 262 and 21 paths. Not met; a top built with its own table has not been judged | engine-route-5, top-patch-4, rc-fit-1 (scripts/rc_correlation.py) |
| Stage margins | every endpoint that meets a stage with its margin passes | engine held with 2.40, 0.85 and 0.90 ns; top held at placement (2.40 ns), after the tree (0.85 ns) and at global route (0.90 ns), each stage's database against sign-off on the ECO's result | engine-route-4, top-eco-1 to top-eco-6b, top-patch-4 on top-route-10's stages (scripts/stage_margins.py) |

## Closed and open

Closed: the specification, interface, integration notes and review table
(doc/), the reference model and cases, the Murphi protocol models (`make
model`), the full RTL of both levels (frozen), the testbench (12 runs, all
passing, with coverage and mutants in CI), the technology set-up with each
level's layer RC, constraints by mode, both floorplans, the hand-off views
(`make handoff`), both levels to GDS from an empty build folder by `make
signoff` with a whole sign-off run that ends in SIGNOFF PASS (engine-route-4
with top-patch-4, the flow before commit 7fad680; engine-route-5 at the
present flow), the top's ECO stage and patch stage, and the project's own
checks (scripts/, `make checks`), run on both levels (top-patch-4 with
engine-route-4).

Open; the first two items are listed in signoff/pending with their
figures:

- top_cells, the top's cell count, and layer_rc, the correlation of layer
  RC. Three attempts have missed the 10% bound on single paths: the
  engine's table on both levels, the top's own table, and the engine's
  size-4 port buffers (engine 7 and 11 port paths over 10%; top, in
  sample, 19 and 28, most from egress_tready). The remaining misses come
  from wires that run alone on the upper layers, whose capacitance is
  a little over half of what a layer's table gives (run record rc-fit-1).
- The top of the present flow (top-route-11) is not signed off. At this
  commit its build from an empty folder has routed the top with no
  violation and ended the first of four ECO rounds: setup -0.051 ns at the
  slow corner and hold +0.003 ns at the fast corner on the ECO stage's
  extraction, no pin over the slew limit, and 2 router shorts on one net
  (top-route-10 after its first round: -0.288 ns). `make signoff` in the
  same clone and build folder goes on from the first round that did not
  end. Until it
  signs off, the signed-off top is top-patch-4, which the present flow
  does not rebuild.
- `make handoff` has run only as separate sessions on top-patch-4, not
  as one make target after a whole `make signoff`.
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
- The ECO rounds' repeaters (eco_wires.tcl) still use evenly spaced
  points along a long route; the legalizer moves those that fall on an
  engine, and the rounds take them out (27 of 52 and 29 of 38 in
  top-route-10's rounds 3 and 4). The patch's corner points are not used
  by the rounds.

Not checked, or checked only in part, at the top (top-patch-4):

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
  diodes counted) passes top-patch-4: 10 gate shapes over the deck's 200,
  worst 215.1, none over 220. The ECO stage adds diodes at the engine
  boundary. top-patch-3, which had no such diodes, failed it on 3 gates
  over 220 (273.7 at most).
- Density: the GDS has no metal fill. The kit's density rules failed on
  top-patch-3 (Metal2 15.5%, Metal5 11.6% against at least 35%; run
  record top-patch-1, section 10) and were not run on top-patch-4.
- Clock slew at register clock pins: scripts/clock_slew.tcl holds clock pins
  to a limit only where the SDC sets `set_max_transition -clock_path`, which
  the constraints do not, so it judges only the SRAM clock pins; on
  top-route-5 it passed the typical corner where sign-off's clocks check
  found 411 ps. Sign-off's clocks check passes on top-eco-1 to top-patch-4.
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
