=============
top-place-8
=============

1. Run
======

The top (RTL and flow of commit d86427f, with the four-cycle flow table
update) was synthesized and placed with ``make place-dcmp_top`` on eight
threads, with the engine's views of engine-route-3. In parallel, the clock
tree and global route were tried on a copy of top-place-7's placement.

2. Results
==========

::

  figure setup_wns_clk_core_ns -3.318094
  figure setup_wns_clk_egress_ns 0.696674
  tns max -114.17
  u_history.g_engine[0].g_head[1].write_head_valid$_DFF_PN0_/D (sg13g2_sdfrbpq_2)    7.88   11.20   -3.32 (VIOLATED)
  u_history.g_bank[1].u_arbiter.request_data[56]$_DFF_P_/D (sg13g2_sdfrbpq_1)        7.88    8.71   -0.84 (VIOLATED)

The flow table read is gone from the worst paths. Worst slack by register
kind (slow corner, placement parasitics):

==============================  ========
Endpoints                       Slack
==============================  ========
fetch head valid                +0.54 ns
write head valid                -3.32 ns
fetch head register             +1.56 ns
fetch and write queues          +2.45 ns
==============================  ========

The trial global route on top-place-7's placement (clock tree of the trunk,
post-tree repair bounded as in commit c6bd1a8) was still removing overflow
after ten of its thirty passes, with 22,500 of overflow, 13,600 of it in
gcells of no capacity inside the engines. The hottest gcells lay beside the
40 um channel between the engine columns, north and south. The nets there
ran straight from the north channel to the south channel:

::

  net45274 <- u_history.g_engine\[2\].g_head\[0\].write_register\[2\]$_DFF_P_ sg13g2_sdfrbpq_2
  net45404 <- u_history.g_engine\[0\].g_head\[1\].write_register\[4\]$_DFF_P_ sg13g2_sdfrbpq_2
  net52102 <- port scan_en
  net49059: place49059/A@(1455,506) u_engine3/disp_go_head[8]@(1654,521) place49060/X@(1471,2188)

The trial was stopped there.

3. Diagnosis
============

- Write head valid: engine 0's far head (west column, south end) is loaded
  from the write queue beside engine 0's ports (north channel) when the
  head is free, and freed by the grant registers of the south banks, so one
  cycle's path runs from a south bank to the north channel and back to the
  west column's south end.
- The far registers' nets crossing the cluster: timing-driven global
  placement kept the buffers of its own repair (16,288 in this design), laid
  along the far registers' first positions beside the engines. The move to
  the columns took the registers but left those buffer chains behind.
- The dispatcher's data and go buses (64 nets) each drive all four
  engines, two facing the north channel and two the south, so every tree
  crossed the cluster.

4. Fixes (commit after this run)
================================

- Only a near-strip release frees the write queue in the same cycle; after
  a far-strip release the queue waits one cycle. Bench 16 of 16; the
  workload figure falls from 6,432 to 6,312 bytes per 1,000 cycles. The same
  rule on the fetch heads would have given 5,945, under the goal, and they
  met timing, so they keep the same-cycle load.
- GPL_KEEP_OVERFLOW = 0: timing-driven placement keeps none of its buffers,
  and the placement's repair buffers the nets from legal positions.
- far_registers.tcl splits each of the 64 buses where the west column meets
  the two channels, one buffer for each row of engines.
