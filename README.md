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

The design is **not signed off**. The engine is signed off: its whole
sign-off run on commit e837e64 (run engine-route-3) ends in SIGNOFF PASS with
28 checks. The top is not yet routed. Its clk_core trunk of the project's own
balances every channel's registers, the engines and the SRAMs within about
0.1 ns in trials (top-cts-b), and the crossings of the engine cluster that
overflowed its global route are being removed (top-place-7, top-place-8).
RTL freeze has not been declared.

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run that made it (records in runs/).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, workload | 6,000 bytes per 1,000 clk_core cycles | 6,312 (RTL) | bench workload, d4f7fc7 |
| COPY_LANES | 4 planned, 2 to 4 accepted | 4 | |
| Engine cells | 17,000 (ceiling 34,000) | 24,821 synthesized, 22,300 without ABC buffers | engine-route-3, e837e64 |
| Top cells, own logic | 14,000 (ceiling 28,000) | 39,939 synthesized (over; signoff/pending row top_cells) | top-place-7, e837e64 |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | engine-route-3, e837e64 with flow df8f741 |
| Engine setup and hold, all modes and corners | 0 or better | +0.218 ns and +0.039 ns (sign-off, extracted) | engine-route-3 |
| Engine DRC, LVS | clean | 0 and clean (KLayout decks of the kit) | engine-route-3 |
| Engine IR drop | 1.5% share of 3% | 0.108% VSS, 0.038% VDD (fed at its TopMetal1 pins) | engine-route-3 |
| Engine power, workload | | 37.7 mW | engine-route-3 |
| Engine placed setup WNS, slow corner | -0.43 ns or better | +0.59 ns (ideal clocks) | engine-place-1, a005f03 |
| Top placed setup WNS, slow corner | -0.43 ns clk_core, -0.40 ns clk_egress | -3.32 ns clk_core (write head reload, fixed in d4f7fc7, not yet placed), +0.70 ns clk_egress; -1.37 ns on e837e64 | top-place-8, d86427f; top-place-7 |
| SRAM clock lead | 0.8 to 1.0 ns, slew under 0.2 ns | engine 0.956 and 0.930 ns, slew under 0.05 ns; top trial 0.849 to 0.930 ns | engine-route-3; top-cts-b |
| Engine tree | fanout 8 | 131 hold buffers after the tree | engine-route-3 |
| Top tree | balanced to the engines' views | trial: every group's mean within 3.51 to 3.61 ns, 232 hold buffers | top-cts-b |
| Engine starting utilization | 54% | 54.6% | engine-place-1 |
| Top outline, keep-out | about 1.6:1, a fifth of the height | 4,336.32 x 2,710.26 um, 542.40 um square | top-place-4 |
| Channels between engines | 40 um at most | 39.84 and 37.80 um | top-place-4 |
| Engine outline | about 1,300 x 780 um | 1,344.96 x 808.92 um | engine-place-1 |
| History fetch, uncontended | 7 cycles | 7 stages, 5 cycles port to port | a directed simulation of the crossbar on 810e0d3, outside the repository |
| Coverage, lines and branches | 90% | 99.6% and 99.7% at the engine | engine-route-3 |
| Mutants, all and control | 26 of 30, 14 of 20 | top 26 and 17, engine 29 and 19 | d4f7fc7, engine-route-3 |
| Layer RC against OpenRCX | 3% mean, 10% worst | engine 4.67% and 29.6% with the platform's table (engine-route-1); the fitted table is in use since engine-route-2 and not yet measured | engine-route-1 |
| Stage margins | every endpoint that meets a stage with its margin passes | engine: held with 2.40, 0.85 and 0.90 ns on engine-route-1 | engine-route-1 |
| Top routing, IR drop, DRC, LVS | specification | not reached | |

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
and the layer-RC correlation. Also open, with their records in runs/:

- the top's placement with the write heads' reload rule and the split buses
  of commit d4f7fc7 (top-place-8 gave -3.32 ns before it);
- the top's clock tree, global and detailed routing, GDS and whole sign-off
  run; until then flat timing, the top's scan shift, TopMetal2 spacing and
  the top's clock figures cannot run;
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
