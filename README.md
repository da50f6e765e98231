# Kohat-DCMP

Kohat-DCMP is a four-engine LZS packet decompressor (ANSI X3.241, history kept
across packets, 16 flows) for IHP SG13G2. It takes compressed packets on a
64-bit AXI4-Stream ingress at 117.5 MHz and returns the expanded packets in
arrival order on a 64-bit AXI4-Stream egress at 125 MHz. The engine
(dcmp_engine) is a hardened partition placed four times in the top
(dcmp_top), which holds the dispatcher, eight history banks, four reorder
banks and the asynchronous egress FIFO, 20 SRAM macros in all.

![Routed top](runs/pictures/dcmp_top_routed.png)

The picture shows the routed top of run top-route-5 without its fill cells
(flow/dcmp_top/picture.py): engines in the middle, history banks in the north
and south strips, reorder banks on the east edge and the fuse keep-out at the
north-east corner. The placed top is in runs/pictures/dcmp_top_placed.png and
the routed engine in runs/pictures/dcmp_engine_routed.png.

The design is **not signed off**. The RTL is frozen at commit d4f7fc7.

- The engine is signed off. Its whole sign-off run on the database rebuilt
  from an empty build folder (run engine-route-4, flow of commit d494421)
  ends in SIGNOFF PASS with 28 checks, again with the testbench of commit
  e251f94 (sign-off run on commit 4b00ba6), and again on commit 6a18aa9.
- The top is routed to GDS with no overflow and no router violation (run
  top-route-5, flow of commit eb5cce8). Its whole sign-off run (commit
  1fc5d9b) ends in SIGNOFF FAIL: DRC (the kit's main rules, as at a
  release) and IR drop pass, and so do crossings, routing, antennas,
  power and every check of function and netlist; it fails setup at the
  slow corner (-0.669 ns on the dispatcher's commit path), hold at the fast
  corner (-0.069 ns at 4 endpoints behind one far clock leaf), clock slew
  (411 ps at 12 register clock pins of that leaf, limit 150 ps), electrical
  (96 slew misses at the slow corner, one scan input without a buffer),
  and LVS and levels, which wanted the engine's own finished sign-off run.
  With the engine signed off again (commit 6a18aa9), `--only lvs,levels`
  on the same database passes both (LVS clean).
- Fixes for those findings were written (commit 6a18aa9) and run as
  top-route-7 and top-route-8: the dispatcher's commit registers and their
  fan-in cone beside the flow table in the west column, chains of buffers
  to far clock loads, buffers at scan inputs. Setup after the tree's repair
  came to -0.031 ns in top-route-8 (against -0.246 ns in top-route-5), but global routing did not clear
  its overflow in either run (west column's middle and south channel), so
  both were stopped. A third run with the dispatcher move alone
  (top-route-9) met setup after the tree (+0.001 ns) and showed the same
  overflow, so the move is what crowds the router, and the far clock chains
  are what tripled the hold buffers. The changes stay in the hooks behind
  switches that are off (commit e02b7e9), and the default flow places as
  top-route-5 did.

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
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, electrical and clocks fail; lvs and levels wanted the engine's run, and pass on a run of the two alone once it was made | top-route-5, flow eb5cce8; sign-off on 1fc5d9b, lvs and levels on 6a18aa9 |
| Top setup, slow and fast | 0 or better | -0.669 ns (490 endpoints, TNS -129.3 ns) and +2.427 ns | top-route-5 |
| Top hold, slow and fast | 0 or better | +0.102 and -0.069 ns (4 endpoints) | top-route-5 |
| Top DRC, LVS | clean | DRC 0 (the kit's main rules, as at a release; extra rules and density not run), LVS clean; router 0 violations | top-route-5 |
| Top IR drop | 1.5% share of 3% | 0.092% VSS, 0.076% VDD (static, fed at the TopMetal2 pins; engines' power only from their views) | top-route-5 |
| Top power, workload | | 87.3 mW (clock 26.7 mW, SRAM macros 25.2 mW; engines only as their views state) | top-route-5 |
| Placed setup WNS, slow corner | -0.43 ns clk_core, -0.40 ns clk_egress | engine +0.59 ns; top -2.60 ns clk_core (TNS -206 ns), -0.246 ns after the tree's repair (ideal clocks before the tree, flow estimates); with the dispatcher move (off by default) -1.51 ns placed and +0.001 ns after the tree, but global routing overflows | engine-place-1; top-route-5; top-route-9 |
| SRAM clock lead | 0.8 to 1.0 ns, slew under 0.2 ns | engine 0.926 to 0.940 ns by scripts/clock_slew.tcl, slew under 0.05 ns; top 0.825 to 1.127 ns with sign-off's parasitics, three history banks over 1.0 ns, slew under 0.04 ns | engine-route-4; top-route-5 (scripts/clock_floorplan_report.tcl) |
| Engine tree | fanout 8 | insertion 1.487 / 1.679 / 1.765 ns, skew 0.278 ns, 131 hold buffers | engine-route-4 (scripts/clock_floorplan_report.tcl) |
| Top tree | balanced to the engines' views | target 3.630 ns, 324 pad buffers, 292 hold buffers; sign-off reads 3.75 ns of clk_core latency, 0.94 ns of skew and 411 ps of slew at 12 clock pins behind one far leaf buffer | top-route-5 |
| Engine starting utilization | 54% | 54.6% (58.9% routed) | engine-place-1, engine-route-4 |
| Outlines | engine about 1,300 x 780 um, top about 1.6:1 | engine 1,344.96 x 808.92 um, top 4,436.64 x 2,710.26 um (1.64:1), keep-out 542.40 um square | engine-route-4, top-route-4 |
| Channels between engines | 40 um at most | 39.84 and 37.80 um | top-route-5 (scripts/clock_floorplan_report.tcl) |
| Top routing | no overflow, no violation | global route 0 (33% of tracks), detailed route 0 violations, 10.38 m | top-route-5 |
| History fetch, uncontended | 7 cycles | 7 stages, 5 cycles port to port | a directed simulation of the crossbar on 810e0d3, outside the repository |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | engine-route-4, top-route-5 (sign-off's coverage check) |
| Mutants, all and control | 26 of 30, 14 of 20 | engine 30 and 20; top 26 and 17 | function-2; the top's draw again in top-route-5 |
| Layer RC against OpenRCX | 3% mean, 10% worst | engine, fitted table: mean -1.45% (placement) and -0.65% (global route); 16 and 17 port paths over 10%, worst +23.0% and -19.5%; top, same table: mean -7.19% and -4.34% (7.70% and 5.01% absolute), 709 and 168 paths over 10%, worst -27.39% and -20.64% | engine-route-4, top-route-5 (scripts/rc_correlation.py, commit 54e019e) |
| Stage margins | every endpoint that meets a stage with its margin passes | engine held with 2.40, 0.85 and 0.90 ns; top held at placement (2.40 ns) and global route (0.90 ns), and one endpoint escaped the tree's 0.85 ns (u_dispatch.taken_bytes[9], +1.168 ns after the tree, -0.018 ns at sign-off) | engine-route-4, top-route-5 (scripts/stage_margins.py) |

## Closed and open

Closed: the specification, interface and review table (doc/), the reference
model and cases, the Murphi protocol models (`make model`), the full RTL of
both levels (frozen), the testbench (12 runs, all passing, with coverage and
mutants in CI), the technology set-up, constraints by mode, both
floorplans, the engine to GDS with its whole sign-off run (SIGNOFF PASS),
the top to GDS with its first whole sign-off run, and the project's own
checks (scripts/, `make checks`), run on both levels.

Open, each listed in signoff/pending with its figure:

- dcmp_top:slack, the top's setup (-0.669 ns on the dispatcher's commit
  path) and hold (-0.069 ns at the fast corner behind one far clock leaf)
  in top-route-5;
- dcmp_top:electrical, 96 slew misses at the slow corner and one scan input
  without a buffer (top-route-5);
- dcmp_top:clocks, 411 ps of clock slew at 12 register clock pins (limit
  150 ps) behind the same far leaf;
- flat_timing: -0.798 ns setup at the slow corner and -0.098 ns hold at the
  fast corner, both inside the top; across the engine boundary +0.552 ns
  and +0.118 ns (top-route-5 with engine-route-4);
- top_cells, the top's cell count, and layer_rc, the correlation of layer RC
  (engine: 16 and 17 short port paths over 10%; top: mean errors of 7.70%
  at placement and 5.01% at global route, estimates short on the long
  channel wires);
- top_checks: the top's stage margins (one endpoint at the tree's stage), SRAM clock leads (three
  history banks over 1.0 ns) and clock slew at the slow corner (top-route-5);
- the ECO stage's minimum-area faults (engine-eco-2).

The fixes written for the first three are behind switches that are off
(runs top-route-7, 8 and 9 did not clear global routing with them).

Not checked, or checked only in part, at the top (top-route-5):

- DRC ran the kit's main rules only (`[decks] extra_rules = false`, as a
  release of over 10,000 cells does), and no density rules: the GDS has no
  metal fill.
- Antennas at the engines' inputs: the engine's abstract LEF carries no
  ANTENNAGATEAREA, so sign-off's antenna check leaves those pins out; the
  flow puts a diode beside each of them.
- Clock slew at register clock pins: scripts/clock_slew.tcl holds clock pins
  to a limit only where the SDC sets `set_max_transition -clock_path`, which
  the constraints do not, so it judged only the SRAM clock pins and passed
  the typical corner where sign-off's clocks check found 411 ps.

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
| `make eco-LEVEL` | the ECO stage on a routed level (does not converge yet) |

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
