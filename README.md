# Kohat-DCMP

Kohat-DCMP is a four-engine LZS packet decompressor (ANSI X3.241, history kept
across packets, 16 flows) for IHP SG13G2. It takes compressed packets on a
64-bit AXI4-Stream ingress at 117.5 MHz and returns the expanded packets in
arrival order on a 64-bit AXI4-Stream egress at 125 MHz. The engine
(dcmp_engine) is a hardened partition placed four times in the top
(dcmp_top), which holds the dispatcher, eight history banks, four reorder
banks and the asynchronous egress FIFO, 20 SRAM macros in all.

![Routed top](runs/pictures/dcmp_top_routed.png)

The picture shows the routed top of run top-eco-2 without its fill cells
(flow/dcmp_top/picture.py): engines in the middle, history banks in the north
and south strips, reorder banks on the east edge and the fuse keep-out at the
north-east corner. The placed top is in runs/pictures/dcmp_top_placed.png and
the routed engine in runs/pictures/dcmp_engine_routed.png.

The design is **not signed off**. The RTL is frozen at commit d4f7fc7.

- The engine is signed off. Its whole sign-off run on the database rebuilt
  from an empty build folder (run engine-route-4, flow of commit d494421)
  ends in SIGNOFF PASS with 28 checks, again with the testbench of commit
  e251f94 (sign-off run on commit 4b00ba6), and again on commit 6a18aa9.
- The top is routed to GDS and repaired by its ECO stage in two rounds
  (run top-eco-2: the first round by the stage of commit 130c269 on the
  routed database of top-route-5, RTL d4f7fc7, flow eb5cce8, recorded as
  top-eco-1; the second by the stage of commit bfcf6f4 on the first
  round's result). Each round extracts the routed top as sign-off does,
  with the capacitance scaled for each corner as sign-off's corners scale
  it (1.12 at the slow corner, 0.88 at the fast), repairs by sizing in
  place, buffers nets that stay over the slew limit, chains far clock
  loads, and has the flow's detailed routing route every signal net again.
  The whole sign-off run on the result (40 minutes) ends in SIGNOFF FAIL
  with 28 checks passed: DRC (the kit's main rules, as at a release), LVS,
  routing, levels, IR drop, crossings, antennas, power, clocks, hold and
  every check of function and netlist pass; setup at the slow corner
  (-0.567 ns) and slew (24 pins) stay open, and the record check failed
  only because runs/signoff.csv holds top-eco-1's figures, since this run
  was made without `--record`.
- Against top-route-5 before the ECO, setup at the slow corner went from
  -0.669 ns at 490 endpoints (TNS -129.3 ns) to -0.567 ns at 149 endpoints
  (TNS -25.55 ns), hold at the fast corner from -0.069 ns to a pass, clock
  slew from 411 ps at 12 pins to a pass, and slew misses at the slow corner
  from 96 to 24. Each round's repair met setup on the wires that it read
  (+0.038 ns, and +0.301 ns with the 0.3 ns margin of the second round),
  and routing every net again cost the worst path 0.57 and 0.87 ns: the
  long channel nets of the dispatcher's commit path do not come back on the
  same routes.
- The stage now runs two rounds (`ECO_ROUNDS = 2`, flow/flow.mk), each on
  the last one's result, both with the stage as committed; a clean
  `make signoff` therefore differs from top-eco-2 in its first round, and
  has not been run in this form.
- The dispatcher's commit path moved into the west column meets setup
  after the tree (top-route-9) but crowds global routing; that change
  stays in the hooks behind a switch that is off (commit e02b7e9).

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
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | engine-route-4, flow d494421; again on 4b00ba6 with the testbench of e251f94 |
| Engine setup, slow and fast | 0 or better | +0.218 and +2.942 ns | engine-route-4 |
| Engine hold, slow and fast | 0 or better | +0.238 and +0.039 ns | engine-route-4 |
| Engine DRC, LVS | clean | 0 and clean (KLayout decks of the kit) | engine-route-4 |
| Engine IR drop | 1.5% share of 3% | 0.108% VSS, 0.038% VDD (fed at its TopMetal1 pins) | engine-route-4 |
| Engine power, workload | | 35.7 mW | engine-route-4 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 28 checks passed: slack and electrical open; record failed, since runs/signoff.csv holds top-eco-1's figures (4,938 excepted endpoints against 4,934) and this run was made without `--record` | top-eco-2, sign-off configuration of commit bfcf6f4 |
| Top setup, slow and fast | 0 or better | -0.567 ns (149 endpoints, TNS -25.55 ns) and +2.446 ns; top-eco-1: -0.533 ns (322, -55.75 ns); top-route-5 before the ECO: -0.669 ns (490, -129.3 ns) | top-eco-2 |
| Top hold, slow and fast | 0 or better | +0.165 and +0.063 ns | top-eco-2 |
| Top DRC, LVS | clean | DRC 0 (the kit's main rules, as at a release; extra rules and density not run), LVS clean; router 0 violations | top-eco-2 |
| Top IR drop | 1.5% share of 3% | 0.092% VSS, 0.076% VDD (static, fed at the TopMetal2 pins) | top-eco-2 |
| Top power, workload | | 230.5 mW at the typical corner (clock 26.9 mW; macros 168.0 mW, each engine counted with the 35.7 mW of its own run) | top-eco-2 |
| Placed setup WNS, slow corner | -0.43 ns clk_core, -0.40 ns clk_egress | engine +0.59 ns; top -2.60 ns clk_core (TNS -206 ns), -0.246 ns after the tree's repair (ideal clocks before the tree, flow estimates); with the dispatcher move (off by default) -1.51 ns placed and +0.001 ns after the tree, but global routing overflows | engine-place-1; top-route-5; top-route-9 |
| SRAM clock lead | 0.8 to 1.0 ns, slew under 0.2 ns | engine 0.926 to 0.940 ns by scripts/clock_slew.tcl, slew under 0.05 ns; top 0.809 to 1.134 ns with sign-off's parasitics, history banks 0, 4 and 5 over 1.0 ns (1.063, 1.134, 1.006), slew under 0.04 ns | engine-route-4; top-eco-2 (scripts/clock_floorplan_report.tcl) |
| Engine tree | fanout 8 | insertion 1.487 / 1.679 / 1.765 ns, skew 0.278 ns, 131 hold buffers | engine-route-4 (scripts/clock_floorplan_report.tcl) |
| Top tree | balanced to the engines' views | target 3.630 ns, 324 pad buffers, 292 hold buffers (top-route-5); the ECO chained 8 far leaf nets with 20 buffers; sign-off reads 3.76 ns of clk_core latency and no clock pin over 150 ps | top-route-5, top-eco-1, top-eco-2 |
| Engine starting utilization | 54% | 54.6% (58.9% routed) | engine-place-1, engine-route-4 |
| Outlines | engine about 1,300 x 780 um, top about 1.6:1 | engine 1,344.96 x 808.92 um, top 4,436.64 x 2,710.26 um (1.64:1), keep-out 542.40 um square | engine-route-4, top-route-4 |
| Channels between engines | 40 um at most | 39.84 and 37.80 um | top-route-5 (scripts/clock_floorplan_report.tcl) |
| Top routing | no overflow, no violation | detailed route 0 violations, 10.37 m of wire, 562,486 vias | top-eco-2 |
| History fetch, uncontended | 7 cycles | 7 stages, 5 cycles port to port | a directed simulation of the crossbar on 810e0d3, outside the repository |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | engine-route-4, top-route-5 (sign-off's coverage check) |
| Mutants, all and control | 26 of 30, 14 of 20 | engine 30 and 20; top 26 and 17 | function-2; the top's draw again in top-route-5 |
| Layer RC against OpenRCX | 3% mean, 10% worst | engine, fitted table: mean -1.45% (placement) and -0.65% (global route); 16 and 17 port paths over 10%, worst +23.0% and -19.5%; top, same table: mean -5.27% and -2.26% (5.88% and 3.45% absolute), 240 and 16 paths over 10%, worst -15.07% and -12.72% | engine-route-4, top-eco-2 (scripts/rc_correlation.py) |
| Stage margins | every endpoint that meets a stage with its margin passes | engine held with 2.40, 0.85 and 0.90 ns; top held at placement (2.40 ns), after the tree (0.85 ns) and at global route (0.90 ns), each stage's database against sign-off on the ECO's result | engine-route-4, top-eco-1 and top-eco-2 (scripts/stage_margins.py) |

## Closed and open

Closed: the specification, interface and review table (doc/), the reference
model and cases, the Murphi protocol models (`make model`), the full RTL of
both levels (frozen), the testbench (12 runs, all passing, with coverage and
mutants in CI), the technology set-up, constraints by mode, both
floorplans, the engine to GDS with its whole sign-off run (SIGNOFF PASS),
the top to GDS with its ECO stage and whole sign-off run, and the project's
own checks (scripts/, `make checks`), run on both levels.

Open, each listed in signoff/pending with its figure:

- dcmp_top:slack, the top's setup at the slow corner (-0.567 ns, 149
  endpoints, TNS -25.55 ns, the worst on the dispatcher's commit path;
  in top-eco-1, 311 of 322 failing endpoints were on the history write
  path from the engines' write heads to the bank arbiters), in top-eco-2;
- dcmp_top:electrical, 24 slew misses at the slow corner (top-eco-2);
- flat_timing: -0.703 ns setup at the slow corner inside the top; hold
  passes (+0.020 ns at the fast corner); across the engine boundary
  +0.520 ns setup and +0.159 ns hold (top-eco-2 with engine-route-4);
- top_checks: SRAM clock leads of history banks 0, 4 and 5 (1.063, 1.134
  and 1.006 ns, against 0.8 to 1.0) and the own clock slew check at the
  slow corner on SRAM clock pins outside the lead (top-eco-2);
- top_cells, the top's cell count, and layer_rc, the correlation of layer RC
  (engine: 16 and 17 short port paths over 10%; top: mean errors of 5.88%
  at placement and 3.45% at global route, estimates short on the long
  channel wires; top-eco-2);
- the placed WNS of the top: -2.60 ns against -0.43 ns (top-route-5);
- the engine's ECO stage has not been run in its present form; its last
  run (engine-eco-2, an earlier form that routed every net again in its
  own session) left minimum-area faults, and sign-off reads the engine's
  finish stage.

The router's incremental mode cannot take a routed database back (run
top-eco-1): the ECO stage therefore has the flow's detailed routing route
every net again, which moved the worst path by 0.57 and 0.87 ns after the
repairs of the two rounds. The remaining setup miss is the dispatcher's
commit path and the history write path, whose long channel nets need the
placement change (the dispatcher's commit registers beside the flow table,
top-route-9) with room for its routing, or the RTL's per-row pre-pick, not
more sizing.

Not checked, or checked only in part, at the top (top-eco-2):

- DRC ran the kit's main rules only (`[decks] extra_rules = false`, as a
  release of over 10,000 cells does), and no density rules: the GDS has no
  metal fill.
- Antennas at the engines' inputs: the engine's abstract LEF carries no
  ANTENNAGATEAREA, so sign-off's antenna check leaves those pins out; the
  flow puts a diode beside each of them.
- Clock slew at register clock pins: scripts/clock_slew.tcl holds clock pins
  to a limit only where the SDC sets `set_max_transition -clock_path`, which
  the constraints do not, so it judges only the SRAM clock pins; on
  top-route-5 it passed the typical corner where sign-off's clocks check
  found 411 ps. Sign-off's clocks check passes on top-eco-1 and top-eco-2.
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
| `make signoff` | both levels to GDS, the whole sign-off of each and the project's own checks (`make checks`) |
| `make eco-LEVEL` | the ECO stage on a routed level, in two rounds: extraction, repair by sizing, slew buffers, far clock chains, port buffers, then the flow's detailed routing again (the top's final layout, in build/dcmp_top/eco/results; `make signoff` runs it) |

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
