# Kohat-DCMP

Kohat-DCMP is a four-engine LZS packet decompressor (ANSI X3.241, history kept
across packets, 16 flows) for IHP SG13G2. It takes compressed packets on a
64-bit AXI4-Stream ingress at 117.5 MHz and returns the expanded packets in
arrival order on a 64-bit AXI4-Stream egress at 125 MHz. The engine
(dcmp_engine) is a hardened partition placed four times in the top
(dcmp_top), which holds the dispatcher, eight history banks, four reorder
banks and the asynchronous egress FIFO, 20 SRAM macros in all.

![Routed top](runs/pictures/dcmp_top_routed.png)

The picture shows the routed top of the present RTL after its first ECO
round (run top-route-16), without its fill cells (flow/dcmp_top/picture.py
on the round's routed database before fill): engines in the middle,
history banks in the north and south strips with the channels' logic
between them and the engines, reorder banks on the east edge and the fuse
keep-out at the north-east corner. This layout misses setup by 3.6 ns
(see Status). The placed top is in runs/pictures/dcmp_top_placed.png (run
top-route-3) and the routed engine in runs/pictures/dcmp_engine_routed.png.

## Status

The block is not signed off, and no level is: the requirements call a
design signed off when one `make signoff` run gives SIGNOFF PASS at every
level and the project's own checks pass on the same run, layer RC and stage
margins included. No such run exists for the present RTL.

The RTL of both levels was repaired after its first full sign-off: a match
with a bad offset whose length field the data cuts now ends with code 2, a
long copy moves 4 bytes per cycle on either history strip, and with every
engine busy a packet goes to the engine with the fewest input words. A copy
from the flow's history now fetches each history row once and continues
across length nibbles and matches of the same offset (commit bb30ce9), so
it too runs at the cycle model's rate. The engine's timing views are
written on each corner's scaled extraction, and the top's floorplan rules
can be read. The layout work stands as follows.

- The engine of the present RTL is engine-route-9 (commit bb30ce9). It
  passes the sign-off command (SIGNOFF PASS, 27 checks, setup +0.528 ns,
  hold +0.040 ns, mutants 30 of 30 and 20 of 20) and its own checks (scan
  shift, clock slew, SRAM clock lead, floorplan rules, stage margins),
  except the layer-RC correlation (5 and 4 port paths over 10% at
  placement and at global route). Its floorplan stage reports 58.6%
  effective utilization against the 54% target. Its run with `--record`
  renewed the engine's rows of runs/signoff.csv.
- The top of the present RTL has no closed layout. top-route-16 (commit
  de4c1df, engine-route-9 inside, 320 um channels) routed with no
  violation but read -2.576 ns setup and -0.064 ns hold on corner-scaled
  extraction, and -3.620 ns after its first ECO round: each global routing
  of that placement detoured a few hundred long failing nets round the
  channels' congested middles, so the rounds did not converge (run record
  top-route-16, section 6). Its first round's sign-off failed on slack,
  slew, typical clock slew and the record (section 8).
- top-route-17 lays the top out again on a new floorplan: channels of
  404.46 and 394.56 um, a west column of 559.68 um (die 4,586.40 x
  2,861.46 um, 1.60:1) and the dispatcher's commit path beside its flow
  table in the west column. Placement ends at -0.368 ns (the specification
  allows -0.43 ns) and the tree's repair at -0.171 ns, and the floorplan
  rules pass on the placed top. Global routing left 10 overflow in the
  dispatcher's part of the west column, on which the routing stage
  stopped. With Metal2 derated at 0.5 in place of 0.65 (commit 632cf72)
  it ends with no overflow, and its setup repair ends at -0.322 ns (14
  endpoints), against -0.511 ns in top-route-16, with hold met. Detailed
  routing was stopped in its seventh pass (505 violations after the
  sixth), so no routed top of this floorplan exists yet (run record top-route-17). No ECO round,
  patch, top sign-off, flat timing or hand-off has run on a layout of the
  present RTL.
- The testbench on RTL passes at both levels (12 runs, coverage 100%,
  mutants 26 of 30 and 18 of 20 at the top at commit f501200), with checks
  for the repairs and a fetch latency bench. `.ci/run` with an empty HOME
  passed on commit b8942c0 in 17 minutes.
- The engine rebuilt from an empty build folder repeats engine-route-9
  exactly: its sign-off gives SIGNOFF PASS with the same setup and hold
  and passes the record check (top-route-17, section 1).

The top's figures in runs/signoff.csv are still those of top-route-11.

## Targets and results

The table gives each target of the specification against the latest
measurement of the present RTL and flow, with the run that made it (records
in runs/). Sign-off figures are extracted, at the slow (1.08 V, 125 C) and
fast (1.32 V, -40 C) corners. The last column gives top-route-11, the last
top layout that finished and the last whole sign-off run (SIGNOFF PASS at
both levels, run at commit b1f8afd with the patch of commit 3cc2d02). Its
layout holds the RTL from before the repairs and was timed on engine views
without wire parasitics, so it is not the design.

| Target | Specification | Measured, present RTL | Run, commit | top-route-11 |
|---|---|---|---|---|
| Throughput, workload | 6,000 bytes per 1,000 clk_core cycles | 6,444 (bench on RTL) | RTL of commit bb30ce9 | 6,312 |
| Lowest compression ratio for 6,000 | 2.0 to 2.1 by the cycle model | about 2.3: every mix down to 2.33 meets it, 2.20 misses (`make ratio-sweep`) | RTL of commit bb30ce9 | . |
| Copy rate, 12,000-byte copy | ceil(length / 4) cycles a match | 3,047 to 3,052 cycles a packet on either strip (3.94 bytes per cycle), against 3,022 by the cycle model | bench, history run | 3,839 and 4,517 to 4,527 |
| Copy rate from the history | ceil(length / 4) cycles a match, 7 for the first past-start fetch | 541 to 548 cycles for a copy of 2,000 at offset 2,047 and 542 to 551 for 100 literals and 100 copies of 16 at offset 1,900, against 521 by the cycle model (4 bytes per cycle from first to last egress beat) | bench, history run, RTL of commit bb30ce9 | not measured (about 775 on the RTL before bb30ce9) |
| History fetch, uncontended | 7 cycles | 5 cycles from hreq_ to hrsp_, 7 with the engine's registers, on all 16 engine and strip pairs | `make fetch-latency`, commit 29a5583 | not in the repository |
| COPY_LANES | 4 planned, 2 to 4 accepted | 4 |  | 4 |
| Engine cells | 17,000 (ceiling 34,000) | 26,524 synthesized | engine-route-9 | 24,821 |
| Top cells, own logic | 14,000 (ceiling 28,000) | 41,794 synthesized, 34,773 without buffers, 11,176 flip-flops; over (pending row top_cells) | top-route-12 to 15 | 40,109 and 33,550 |
| Engine sign-off | SIGNOFF PASS | sign-off command SIGNOFF PASS, 27 checks; not signed off (layer RC, utilization) | engine-route-9 | SIGNOFF PASS (engine-route-5) |
| Engine setup, slow corner | 0 or better | +0.528 ns | engine-route-9 | +0.252 ns |
| Engine hold, fast corner | 0 or better | +0.040 ns | engine-route-9 | +0.041 ns |
| Engine DRC, LVS | clean | 0 and clean | engine-route-9 | 0 and clean |
| Engine IR drop | 1.5% share of 3% | 0.048% VDD, 0.042% VSS | engine-route-9 | 0.029% and 0.035% |
| Engine power, workload |  | 39.0 mW | engine-route-9 | 35.7 mW |
| SRAM clock lead, engine | 0.8 to 1.0 ns, slew under 0.2 ns | 0.944 ns on both window ports, slew 0.047 ns | engine-route-9 | 0.886 to 0.916 ns |
| Engine stage margins | every endpoint that meets a stage with its margin passes | held at placement, after the tree and at global route (8,580 endpoints) | engine-route-9 | held |
| Engine layer RC | 3% mean, 10% worst | 1.56% (placement) and 2.53% (global route) mean absolute error, 5 and 4 paths over 10%, worst +25.01% and +23.51% (the hreq_valid output port path); not met | engine-route-9 | 1.86% and 2.12%, 7 and 11 paths over 10% |
| Engine starting utilization | 54% | 58.6% by the floorplan stage, 56.5% by the floorplan rules' measure (within their 3%); pending row engine_utilization | engine-route-9 | 54.6% at placement (engine-place-1) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL on the first ECO round of top-route-16 (slack, electrical, clocks, record; 26 checks passed) | top-route-16 | SIGNOFF PASS, 29 checks |
| Top setup and hold | 0 or better | routed: -2.576 ns setup (slow) and -0.064 ns hold (fast) on corner-scaled extraction before the ECO rounds, -3.620 and -0.071 ns after the first | top-route-16 | +0.289 and +0.075 ns |
| Placed setup WNS, slow corner | -0.43 ns clk_core, -0.40 ns clk_egress | engine +0.31 ns (flow report); top -0.368 ns clk_core after the placement's repair (21 endpoints), -0.322 ns after the global route's repair | engine-route-9, top-route-17 | top -0.030 ns |
| Top DRC, LVS, IR, power | clean, 1.5% share | not run |  | 0, clean, 0.103%, 230.6 mW |
| Flat timing, antenna, TopMetal2, clock slew at the top | 0 or better, clean | not run |  | pass, except the SRAM clock lead of one reorder bank (1.007 ns) |
| Top layer RC, stage margins | 3% mean, 10% worst; margins held | not run |  | 1.88% and 2.21%, 9 and 39 paths over 10%; held |
| Outlines | engine about 1,300 x 780 um, top about 1.6:1 | engine 1,344.96 x 808.92 um, top 4,586.40 x 2,861.46 um (1.60:1), keep-out 572.64 um square | flow/*/config.mk, top-route-17 | top 4,436.64 x 2,710.26 um (1.64:1), keep-out 542.40 um |
| Floorplan rules of the placed top | pins west, east and south, supply pins on TopMetal2 | pass: every signal port on its edge, supply pins on TopMetal2, starting utilization 53.4% (at most 75%) | top-route-17 | could not run |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | engine-route-9, `make ci` at f501200 | 100% and 100% |
| Mutants, all and control | 26 of 30, 14 of 20 | engine 30 and 20; top 26 and 18 | engine-route-9, `make ci` at f501200 | 30 and 20; 26 and 17 |

## Open

Each miss of a project check stands in signoff/pending with its figure.

- The top of the present RTL: top-route-17 is to be routed in detail on
  the new floorplan, from global routing with Metal2 at 0.5 (run record
  top-route-17, section 5). Then follow the ECO
  rounds, the patch (which now picks SRAM clock pins), the top's sign-off,
  the own checks and `make handoff`.
- Each engine's commit slot, which both of its write heads read, stands in
  one channel, so the far head's valid crosses the die to the far strip's
  arbiters (top-place-12). A copy of the slot at each head would keep
  that path in one channel; it is a change of the RTL and was not made.
- top_cells, the top's cell count: 34,773 without buffers against 28,000.
- engine_utilization: the engine's floorplan stage reads 58.6% effective
  utilization against the 54% start of requirement 7, since the copy-rate
  repairs added about 1,700 cells in the same outline. The floorplan
  rules' measure, without synthesis buffers, reads 56.5%.
- layer_rc, the correlation of layer RC: engine-route-9 has 1.56% and 2.53% mean absolute error with 5 and 4 port paths over 10% (worst +25.01%, the hreq_valid output). The top of the present
  RTL has not been correlated. On top-route-11 it read 1.88% and 2.21%
  mean absolute error with 9 and 39 paths over 10%.
- sram_clock_lead: measured only on top-route-11 (1.007 ns for reorder bank
  1); the patch's pin pick is now on by default and has not run on a top
  of the present RTL.
- The flow's final report reads the engine's setup 0.2 to 0.4 ns better
  than sign-off (engine-route-7 and -8); the engine's setup repair
  therefore aims 0.25 ns over zero, which left +0.049 ns.
- The workload figure of the RTL stays over 6,000 down to a compression
  ratio of about 2.3, where the cycle model of specification section 5
  gives about 2.1. The gap was not traced.
- Mutant survivors at the top that no test at the ports catches, each with
  its reason in the commit message of the test work (727ac08): the copy
  pointer compare of an engine, one fetch queue entry's clock gate, the
  reset of one egress pointer synchronizer stage, an index bit that
  Verilator drops, a stage buffer bound, and the arbiter's write-wait bit.
- Density: the GDS has no metal fill, and the kit's density rules were not
  run. DRC runs the kit's main rules only.
- The ECO rounds' evenly spaced repeaters, held routing of whole rounds,
  and the rounds' Metal4 shorts at a history bank's top edge, seen on
  top-route-10 and top-route-11, have not been looked at again.
- Stage keys hold the checkout's path, so a clone in another folder builds
  every stage again.

## Use

The project needs the tools of the machine image: OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys, Verilator, Icarus
Verilog and OpenROAD, and `signoff`, the project's sign-off command. Only a
`signoff` run that ends in SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case check, lock, design, bench, coverage and mutants at both levels, the four-state reset check, the engine through placement with its constraint, macro, supply, floorplan and scan checks, `signoff run --early` on the placed engine and on the top's synthesized netlist, and the history fetch latency bench (`make fetch-latency`; about 25 minutes) |
| `make ci-place-dcmp_top` | the top through placement with the same checks (about 40 minutes, outside CI) |
| `make cases` | regenerates tests/cases from model/gen_cases.py |
| `make fetch-latency` | the uncontended history fetch at each engine's ports inside the top (tb/dcmp_fetch_latency_tb.sv, Verilator) |
| `make ratio-sweep` | the workload figure against compression ratio, from the testbench's workload run on mixed corpora (outside CI) |
| `make model` | runs the Murphi models (installs rumur if it is missing) |
| `make place` | both levels through detailed placement |
| `make signoff` | both levels to GDS, then the engine's whole sign-off, then the top's beside the strict antenna check (`JOBS` workers for each sign-off), then the rest of the project's own checks (`make checks` runs them all) |
| `make handoff` | after `make signoff`: the top's views for chip integration in build/handoff (GDS, abstract LEF, netlist, Liberty and sign-off's SPEF for each corner, flat constraints for each mode and corner, MANIFEST); see doc/integration.rst |
| `make signoff-LEVEL` | the whole sign-off of one level on what is built (the engine's first: the top's reads it) |
| `make eco-patch-LEVEL` | the ECO stage's patch alone, on its rounds as they stand |
| `make eco-LEVEL` | the level to its finish stage, then the ECO stage on the routed level, in four rounds (a round that ended is kept while its inputs are unchanged, so a stopped stage goes on from the next round): extraction, repeaters along long routed nets, fewer buffers on buffer strings, delays ahead of clock leaves and SRAM clocks, repair by sizing, slew and hold buffers, far clock chains, port buffers, then the flow's detailed routing again; then the patch (`ECO_PATCH_NETS`, `ECO_PATCH_PINS`, picked from the last round when `auto`), routed with every other wire held (the top's final layout, in build/dcmp_top/eco/results; `make signoff` runs it). With `ECO_ROUTE=none` a round only reports what it would do; `ECO_ROUTE=held` routes a round's nets with every other wire held |

`build/` may be a link to a folder outside the checkout. Stages of the flow
run again when the content of their inputs changes. A stage's key also holds
the checkout's path, so a clone in another folder builds every stage again.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench, the fetch latency bench and the four-state reset test |
| model/ | the Python reference model, workload, cycle model and Murphi models |
| tests/cases/ | testbench inputs and expected outputs, generated by model/gen_cases.py |
| flow/ | technology set-up, constraints and ORFS hooks for each level |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the run table, run records, pictures and runs/signoff.csv (written by `signoff run --record`) |
| scripts/ | the project's own checks beside sign-off |
