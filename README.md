# Kohat-DCMP

Kohat-DCMP is a four-engine LZS packet decompressor (ANSI X3.241, history kept
across packets, 16 flows) for IHP SG13G2. It takes compressed packets on a
64-bit AXI4-Stream ingress at 117.5 MHz and returns the expanded packets in
arrival order on a 64-bit AXI4-Stream egress at 125 MHz. The engine
(dcmp_engine) is a hardened partition placed four times in the top
(dcmp_top), which holds the dispatcher, eight history banks, four reorder
banks and the asynchronous egress FIFO, 20 SRAM macros in all.

![Placed top](runs/pictures/dcmp_top_placed.png)

The picture shows the placed top of run top-place-5 (flow/dcmp_top/picture.py):
engines in the middle, history banks in the north and south strips, reorder
banks on the east edge and the fuse keep-out at the north-east corner. The
routed engine is in runs/pictures/dcmp_engine_routed.png.

The design is **not signed off**. The engine has been routed to GDS, and its
whole sign-off run passes every check but one, the capacitance of four SRAM
outputs (signoff/pending). An ECO stage removes those misses but its
rerouting breaks minimum-area rules, so it is not yet used. The top has been
placed and given a clock tree, but its global route overflowed at the
engines' port edges and it has no routed database or GDS yet. Its placed
clk_core slack is -2.74 ns, on the history crossbar's request to the far
strip. RTL freeze has not been declared, because that path still needs an
RTL change.

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run that made it (records in runs/).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, workload | 6,000 bytes per 1,000 clk_core cycles | 6,434 (RTL) | bench workload, 89a7340 |
| COPY_LANES | 4 planned, 2 to 4 accepted | 4 | |
| Engine cells | 17,000 (ceiling 34,000) | 24,821 synthesized, 22,300 without ABC buffers | engine-route-1, 810e0d3 |
| Top cells, own logic | 14,000 (ceiling 28,000) | 33,000 without buffers, 39,126 synthesized, 10,409 flip-flops (over) | top-place-5, 89a7340 |
| Engine sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, electrical open (4 SRAM output pins at up to 84.6 fF against 64 fF, in signoff/pending) | engine-route-1, sign-off run on 13b1d13 |
| Engine setup and hold, all modes and corners | 0 or better | +0.068 ns and +0.069 ns (extracted) | engine-route-1 |
| Engine DRC, LVS | clean | 0 and clean (KLayout decks of the kit) | engine-route-1 |
| Engine IR drop | 1.5% share of 3% | 0.04% (fed at its TopMetal1 pins) | engine-route-1 |
| Engine power, workload | | 37.8 mW | engine-route-1, sign-off run on 13b1d13 |
| Engine placed setup WNS, slow corner | -0.43 ns or better | +0.59 ns (ideal clocks) | engine-place-1, a005f03 |
| Top placed setup WNS, slow corner | -0.43 ns clk_core, -0.40 ns clk_egress | -2.74 ns clk_core, TNS -14.7 ns (ideal clocks); -6.47 ns before the dispatcher pipeline | top-place-5, 89a7340; top-route-1, 810e0d3 |
| SRAM clock lead | 0.8 to 1.0 ns, slew under 0.2 ns | engine 0.795 to 0.864 ns, slew under 0.05 ns | engine-route-1 |
| Engine tree | fanout 8 | insertion 1.55 to 1.78 ns, skew 0.235 ns | engine-route-1 |
| Engine starting utilization | 54% | 54.6% (58.7% routed) | engine-place-1, engine-route-1 |
| Top outline, keep-out | about 1.6:1, a fifth of the height | 4,336.32 x 2,710.26 um, 542.40 um square | top-place-4 |
| Channels between engines | 40 um at most | 39.84 and 37.80 um | top-place-4 |
| Engine outline | about 1,300 x 780 um | 1,344.96 x 808.92 um | engine-place-1 |
| History fetch, uncontended | 7 cycles | 7 stages, 5 cycles port to port | a directed simulation of the crossbar on 810e0d3, outside the repository |
| Coverage, lines and branches | 90% | 99.6% and 99.7% | engine-route-1 |
| Mutants, all and control | 26 of 30, 14 of 20 | top 26 and 17, engine 29 and 19 | 89a7340, engine-route-1 |
| Layer RC against OpenRCX | 3% mean, 10% worst | engine 4.67% and 29.6% with the platform's table (placement estimate); 1.81% and 32.2% with the fitted table of f329041, in-sample | engine-route-1 |
| Stage margins | every endpoint that meets a stage with its margin passes | engine: holds with 2.40, 0.85 and 0.90 ns | engine-route-1 |
| Top routing, IR drop, DRC, LVS | specification | not reached: global route overflow of 38,823 on Metal2 and Metal4 at the engines' port edges | top-route-1 |

## Closed and open

Closed: the specification, interface and review table (doc/), the reference
model and cases, the Murphi protocol models (`make model`), the full RTL of
both levels, the testbench (12 runs, all passing, with coverage and mutants
in CI), the technology set-up, constraints by mode, both floorplans, the
engine's clock tree with early SRAM clocks, its routing, GDS, views and whole
sign-off run, and the project's own checks (scripts/, `make checks`).

Open, each listed in signoff/pending with its figure: the engine's four SRAM
output capacitances, the top's cell count, the SRAM clock lead of the input
FIFO's write port (0.795 ns), and the layer-RC correlation. Also open, with
their records in runs/:

- the top's placed timing, now led by the crossbar's request from an engine's
  head register to a bank in the far strip (top-place-5);
- the top's clock tree, with about 5 ns of insertion delay, fifteen balancing
  buffers at its root and 4.8 ns of skew (top-route-1);
- the top's global route, which overflows at the engines' port edges, so the
  top has no routed database, GDS or whole sign-off run yet, and flat timing,
  the top's scan shift, TopMetal2 spacing and the top's clock figures could
  not run;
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
