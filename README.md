# Kohat-DCMP

Kohat-DCMP is a four-engine LZS packet decompressor (ANSI X3.241, history kept
across packets, 16 flows) for IHP SG13G2. It takes compressed packets on a
64-bit AXI4-Stream ingress at 117.5 MHz and returns the expanded packets in
arrival order on a 64-bit AXI4-Stream egress at 125 MHz. The engine
(dcmp_engine) is a hardened partition placed four times in the top
(dcmp_top), which holds the dispatcher, eight history banks, four reorder
banks and the asynchronous egress FIFO, 20 SRAM macros in all.

![Placed top](runs/pictures/dcmp_top_placed.png)

The picture shows the placed top of run top-place-4 (flow/dcmp_top/picture.py):
engines in the middle, history banks in the north and south strips, reorder
banks on the east edge and the fuse keep-out at the north-east corner.

The design is **not signed off**. Both levels have been taken through
placement. Clock trees, routing, GDS and the whole sign-off run are still to
come.

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run that made it (records in runs/).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, workload | 6,000 bytes per 1,000 clk_core cycles | 6,708 (RTL) | bench workload, a6b2b29 |
| COPY_LANES | 4 planned, 2 to 4 accepted | 4 | |
| Engine cells | 17,000 (ceiling 34,000) | 24,823 synthesized, 22,300 without ABC buffers | engine-place-1, a005f03 |
| Top cells, own logic | 14,000 (ceiling 28,000) | 33,800 after ABC buffer removal (over) | top-place-4, a6b2b29 |
| Engine placed setup WNS, slow corner | -0.43 ns or better | +0.59 ns (ideal clocks) | engine-place-1, a005f03 |
| Top placed setup WNS, slow corner | -0.43 ns clk_core, -0.40 ns clk_egress | -0.36 ns and +0.82 ns after a timing repair run by hand on the placed database (ideal clocks, estimate); -3.25 ns and +0.84 ns from the flow's own placement | top-place-4, a6b2b29 |
| Engine starting utilization | 54% | 54.6% | engine-place-1 |
| Top outline, keep-out | about 1.6:1, a fifth of the height | 4,336.32 x 2,710.26 um, 542.40 um square | top-place-4 |
| Channels between engines | 40 um at most | 39.84 and 37.80 um | top-place-4 |
| Engine outline | about 1,300 x 780 um | 1,344.96 x 808.92 um | engine-place-1 |
| History fetch, uncontended | 7 cycles | 7 stages, 5 cycles port to port | top unit run |
| Coverage, lines and branches | 90% | 99.8% and 99.8% | signoff function, a6b2b29 |
| Mutants, all and control | 26 of 30, 14 of 20 | top 26 and 16, engine 29 and 19 | signoff function |
| Clocks, routing, IR drop, DRC, LVS | specification | not run yet | |

## Closed and open

Closed: the specification, interface and review table (doc/), the reference
model and cases, the Murphi protocol models (`make model`), the full RTL of
both levels, the testbench (12 runs, all passing in about 20 s, with coverage and mutants
passing at both levels), the
technology set-up, constraints by mode, and both levels' floorplans through
placement.

Open, each listed in signoff/pending with its figure: the top's cell count (33,800 against the 28,000 of its limits
file). The top's placed clk_core timing meets the placement target only
after a timing repair run by hand, on paths that cross the die in one cycle (runs/top-place-3.rst);
those paths need the pipeline registers that the plan gives them. Not yet run: clock-tree synthesis, routing, GDS and the whole
sign-off at both levels, the layer-RC correlation, the stage margins, flat
timing across the hierarchy and the scan shift simulation.

## Use

The project needs the tools of the machine image: OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys, Verilator, Icarus
Verilog and OpenROAD, and `signoff`, the project's sign-off command. Only a
`signoff` run that ends in SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case check, lock, design, bench, coverage and mutants at both levels, the four-state reset check, the engine through placement with its constraint, macro, supply, floorplan and scan checks, and `signoff run --early` on the placed engine and on the top's synthesized netlist |
| `make ci-place-dcmp_top` | the top through placement with the same checks (about 40 minutes, outside CI) |
| `make cases` | regenerates tests/cases from model/gen_cases.py |
| `make model` | runs the Murphi models (installs rumur if it is missing) |
| `make place` | both levels through detailed placement |
| `make signoff` | both levels to GDS and the whole sign-off |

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
| runs/ | the run table and run records |
