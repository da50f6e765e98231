=====================================
Kohat-DCMP Integration Notes
=====================================

1. Block
========

dcmp_top is a hard block of 4,586.40 x 2,861.46 um for the chip top. It
holds the four engines, 20 SRAM macros and the top's own logic, routed on
Metal1 to Metal5 with a TopMetal1 and TopMetal2 supply grid. The GDS is
complete, engines and SRAMs included, and carries no metal fill. The ports
and their protocols are specified in doc/interface.rst.

2. Views
========

``make handoff``, run after ``make signoff``, writes the views below into
build/handoff from the final layout. The block is not signed off: the
README states which layout has been built and checked, from which run and
commit, and which checks it still misses.

==========================  ==================================================================
File                        Content
==========================  ==================================================================
dcmp_top.gds                layout, engines and SRAMs included, no metal fill
dcmp_top.lef                abstract: outline, pins, the die obstructed on every layer
dcmp_top.v                  gate-level netlist with the engines as instances
dcmp_top_CORNER.lib         timing view (slow, typ, fast), one session per corner, timed on sign-off's SPEF of that corner
dcmp_top_CORNER.spef        sign-off's extraction of the top at that corner
dcmp_top_MODE_CORNER.sdc    constraints of the mode (func, shift) at that corner, written flat
MANIFEST                    SHA-256 sum of each file, and the commit checked out when written
==========================  ==================================================================

The timing views are written with the clock ports undriven, because a
driving cell on a clock port would be counted into every arc. The port
budgets of the constraints count from the mean clock arrival at the block's
registers, which differs between corners, so each corner has its own
constraint file.

3. Pins and keep-out
====================

The ports lie on three edges, on a pitch of 3.36 um (west and east) and
7.68 um (south).

=====  ========  ===============================================================
Edge   Layer     Ports
=====  ========  ===============================================================
West   Metal3    ingress\_\*, clk_core, rst_core_n, centred on the die's height
East   Metal3    egress\_\*, clk_egress, rst_egress_n, centred on the die's height
South  Metal2    scan_en, scan_mode, scan_in and scan_out 0 to 9 near the west
                 end, scan_in[10] and scan_out[10] 200 um from the east end
=====  ========  ===============================================================

The north-east corner holds a square keep-out of 572.64 um for the chip's
key fuse bank. It has no cells, no signal wires and no supply straps, and the
abstract leaves it free on every layer. The rest of the die is obstructed on
every layer from Metal1 to TopMetal2, so no chip wire crosses the block.

4. Supply
=========

VDD and VSS are on horizontal TopMetal2 straps, 6 um wide at a pitch of 50
um for each net, 54 straps of each. Each strap is a pin along its whole
length and ends at the west edge, and the 43 of each net outside the
keep-out's rows also reach the east edge, so the chip joins them on
TopMetal2 at either edge. The 3% static IR-drop budget of each rail is
shared as 1.5% for the engines and 1.5% for the top, measured from the
block's TopMetal2 straps. The chip's own drop down to those straps comes on
top and is not part of the block's figure. The straps keep the kit's
TopMetal2 spacing rule (TM2.bR) inside the block, and chip straps that run
beside them over 50 um must keep 5 um.

5. Clocks, resets and test
==========================

clk_core runs at 117.5 MHz and clk_egress at 125 MHz, with no phase relation
between them. In shift mode both run at 25 MHz. Each clock enters at its
own edge and drives its own tree, so the chip needs no balancing between them.
rst_core_n and rst_egress_n are active low and asserted asynchronously. Each
must be held low for at least 34.04 ns (4 clk_core cycles). The block
synchronizes their release itself.

The ingress ports are budgeted 3.4 ns of the clk_core period outside the
block, and the egress ports 4.0 ns of the clk_egress period, both counted from
the mean clock arrival at the block's registers.

Scan has 11 chains: chains 0 to 9 shift on clk_core and chain 10 on
clk_egress. scan_en selects shift, and scan_mode bypasses the reset
synchronizers for test. Both must be held at 0 in functional operation.

6. Not included
===============

The hand-off has no metal fill, so the chip's fill must cover the block or
the block must be filled before tape-out. The kit's density rules have not
been run on the block. The netlist is given for timing and for a chip-level
LVS run, which the block's own sign-off does not replace.

7. Flow baseline
================

The files below make up the flow's technology set-up for SG13G2, which the
product line takes over together with the block. Each entry of a table
carries its reason.

================================  ============================================================
File                              Content
================================  ============================================================
flow/common/make_tech.py          builds the set-up from the installed kit into build/tech
flow/common/cells.tsv             don't-use list and clock cells
flow/common/layers.tsv            layer use of each level
flow/dcmp_engine/layer_rc.tsv     layer RC of the engine's placement and global-route estimates
flow/dcmp_top/layer_rc.tsv        layer RC of the top's placement and global-route estimates
flow/common/stage_margins.tsv     setup margins of placement, clock tree and global route
================================  ============================================================

The two levels have their own layer RC, because Metal5 is sparse in the
engine and fills the top's channels, which raises its capacitance per
micrometre by 28% (0.226 against 0.176 fF/um). Both tables are written by
``scripts/rc_correlation.py --fit`` from a routed level and sign-off's
extraction of it.
