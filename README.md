# Kohat-DCMP

Kohat-DCMP is a four-engine LZS packet decompressor (ANSI X3.241, history kept
across packets, 16 flows) for IHP SG13G2. It takes compressed packets on a
64-bit AXI4-Stream ingress at 117.5 MHz and returns the expanded packets in
arrival order on a 64-bit AXI4-Stream egress at 125 MHz. The engine
(dcmp_engine) is a hardened partition placed four times in the top
(dcmp_top), which holds the dispatcher, eight history banks, four reorder
banks and the asynchronous egress FIFO, 20 SRAM macros in all.

![Placed top](runs/pictures/dcmp_top_placed.png)

The picture shows the placed top of run top-place-10 (flow/dcmp_top/picture.py):
engines in the middle, history banks in the north and south strips, reorder
banks on the east edge and the fuse keep-out at the north-east corner. The
far-strip registers sit at the two ends of the west column and the east
channel, and no cell stands in the engine cluster. The
routed engine is in runs/pictures/dcmp_engine_routed.png.

The design is **not signed off**. The engine is signed off: its whole
sign-off run on commit e837e64 (run engine-route-3) ends in SIGNOFF PASS with
28 checks. The top is placed and has its clock tree (run top-place-10, commit
657fda0): its own clk_core trunk balances every channel's registers, the
engines through their views and the SRAMs within 0.06 ns of a 3.6 ns target,
with 281 hold buffers, SRAM leads of 0.864 to 0.960 ns and -0.056 ns of
setup after the tree's repair. Its global route still overflows (run
top-route-2), so the top has no routed database, GDS or whole sign-off run.
RTL freeze has not been declared.

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run that made it (records in runs/).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, workload | 6,000 bytes per 1,000 clk_core cycles | 6,312 (RTL) | bench workload, d4f7fc7 |
| COPY_LANES | 4 planned, 2 to 4 accepted | 4 | |
| Engine cells | 17,000 (ceiling 34,000) | 24,821 synthesized, 22,300 without ABC buffers | engine-route-3, e837e64 |
| Top cells, own logic | 14,000 (ceiling 28,000) | 40,109 synthesized, 33,550 without buffers, 10,820 flip-flops (over; signoff/pending row top_cells) | top-place-10, d4f7fc7 |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | engine-route-3, e837e64 with flow df8f741 |
| Engine setup and hold, all modes and corners | 0 or better | +0.218 ns and +0.039 ns (sign-off, extracted) | engine-route-3 |
| Engine DRC, LVS | clean | 0 and clean (KLayout decks of the kit) | engine-route-3 |
| Engine IR drop | 1.5% share of 3% | 0.108% VSS, 0.038% VDD (fed at its TopMetal1 pins) | engine-route-3 |
| Engine power, workload | | 37.7 mW | engine-route-3 |
| Engine placed setup WNS, slow corner | -0.43 ns or better | +0.59 ns (ideal clocks) | engine-place-1, a005f03 |
| Top placed setup WNS, slow corner | -0.43 ns clk_core, -0.40 ns clk_egress | -1.94 ns clk_core, TNS -37.8 ns, +0.59 ns clk_egress (ideal clocks); -0.056 ns clk_core after the tree's repair (flow estimate, propagated clocks) | top-place-10, RTL d4f7fc7, flow 657fda0 |
| SRAM clock lead | 0.8 to 1.0 ns, slew under 0.2 ns | engine 0.926 to 0.940 ns by scripts/clock_slew.tcl, slew under 0.05 ns; top 0.864 to 0.960 ns (the trunk hook's own report) | engine-route-3; top-place-10 |
| Engine tree | fanout 8 | insertion 1.487 / 1.679 / 1.765 ns, skew 0.278 ns, 131 hold buffers | engine-route-3 (scripts/clock_floorplan_report.tcl) |
| Top tree | balanced to the engines' views | every group's mean within 0.06 ns of 3.595 ns, 320 pad buffers, 281 hold buffers | top-place-10 |
| Engine starting utilization | 54% | 54.6% (58.9% routed) | engine-place-1, engine-route-3 |
| Top outline, keep-out | about 1.6:1, a fifth of the height | 4,336.32 x 2,710.26 um, 542.40 um square | top-place-4 |
| Channels between engines | 40 um at most | 39.84 and 37.80 um | top-place-4 |
| Engine outline | about 1,300 x 780 um | 1,344.96 x 808.92 um | engine-place-1 |
| History fetch, uncontended | 7 cycles | 7 stages, 5 cycles port to port | a directed simulation of the crossbar on 810e0d3, outside the repository |
| Coverage, lines and branches | 90% | 99.6% and 99.7% at the engine | engine-route-3 |
| Mutants, all and control | 26 of 30, 14 of 20 | top 26 and 17, engine 29 and 19 | d4f7fc7, engine-route-3 |
| Layer RC against OpenRCX | 3% mean, 10% worst | engine, fitted table: mean -1.45% (placement) and -0.65% (global route); 16 and 17 port paths over 10%, worst +23.0% and -19.5%; top not measured | engine-route-3 (scripts/rc_correlation.py) |
| Stage margins | every endpoint that meets a stage with its margin passes | engine: held with 2.40, 0.85 and 0.90 ns; top not measured | engine-route-3 (scripts/stage_margins.py) |
| Top routing, IR drop, DRC, LVS | specification | not reached: global route overflow of 14,016 after ten passes, not converging, mostly at the west column's middle | top-route-2 |

## Closed and open

Closed: the specification, interface and review table (doc/), the reference
model and cases, the Murphi protocol models (`make model`), the full RTL of
both levels, the testbench (12 runs, all passing, with coverage and mutants
in CI), the technology set-up, constraints by mode, both floorplans, the
engine's clock tree with early SRAM clocks (leads 0.926 to 0.940 ns by
scripts/clock_slew.tcl on engine-route-3), its routing, GDS, views and whole
sign-off run (SIGNOFF PASS), and the project's own checks (scripts/,
`make checks`).

Open, each listed in signoff/pending with its figure: the top's cell count
and the layer-RC correlation (engine: the mean is met, 16 and 17 short port
paths are over 10%). Also open, with their records in runs/:

- the top's global route, which does not converge (top-route-2): the west
  column is full at mid-height, and the commit fields selected between an
  engine's two write heads cross the cluster. Until the top routes, it has
  no GDS or whole sign-off run, and flat timing, the top's scan shift,
  TopMetal2 spacing, the top's RC correlation, stage margins and clock
  figures cannot run;
- the top's placed timing (-1.94 ns on the dispatcher's go registers after
  the bus split moved them, top-place-10), although the tree's repair
  brought the flow's estimate to -0.056 ns;
- the ECO stage's minimum-area faults (engine-eco-2);
- RTL freeze.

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
