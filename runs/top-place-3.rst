============
top-place-3
============

1. Run
======

The top (RTL of commit a6b2b29) was placed on the floorplan of the
specification, with the engine abstract of engine-place-1 for its four
engines.

2. Results
==========

The floorplan figures came out as planned, as listed below.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
die                                4,336.32 x 2,710.26 um (1.6:1)
engine column and row gaps         39.84 and 37.80 um
north and south channels           328.86 and 318.96 um
fuse keep-out                      542.40 x 542.40 um at the north-east corner
placed cells (own)                 56,950, 1,105,833 um2
setup WNS clk_core                 -3.77 ns, TNS -779 ns
setup WNS clk_egress               +0.74 ns
=================================  ==========================================

The ten worst endpoints lie in the history crossbar, as below.

::

  u_history.g_bank[0].u_arbiter.request_address[2]   7.93   11.70   -3.77
  u_history.g_engine[0].u_fetch_queue.count[3]       7.90   11.08   -3.17
  u_history.g_return[3].response[3]                  7.84   10.97   -3.13

3. Cause
========

Each engine's fetch queue sits near its engine, and the bank arbiter at the
SRAM pins reads the queue head and pops it in the same cycle. The path thus
crosses the die twice in one cycle (queue head to arbiter, grant back to the
queue count), up to about 2.5 mm each way in the estimate, through chains of
weak buffers of 0.8 to 1.45 ns each. The return select takes the eight bank
data registers, spread over both strips, in one cycle as well. The plan's
register in the channel between the engine queue and the bank arbiter is
missing, because it was removed to save cells.

4. Fix
======

The arbitration must become local to each bank: a per-bank holding register
for each engine, filled from the engine's queue through a channel register and
paced by credits, so that grant and pop no longer share a cycle across the
die. The return path has the same fault in a milder form: the return register
selects among eight bank data registers spread over both strips, so it can
sit near none of them. It must select only among the banks of one strip, with
the choice between strips made in the engine's own input register, to keep
the seven stages. This change had not been made when the
run was recorded, so the top's placed timing is open.
