=============
top-route-5
=============

1. Run
======

The top (RTL of commit d4f7fc7, flow of commit eb5cce8) was rebuilt from
its floorplan with ``make route-dcmp_top``, with the fixes that the
sign-off run of top-route-4 called for: one more row cut beside the engine
rows, synchronizer stages other than the last kept out of the chains, the
root buffers of gated branches split to a fanout of 8, and slew and
capacitance repaired with 30% and 20% margins. The floorplan stage ran with
the first two. Global placement was then stopped once its hook had saved
its result, and the placement stage was resumed from there with the
margins, which global placement does not read, as in top-route-4. The same
engine views were used. No sign-off run was made on this database.

2. Results
==========

::

  [INFO FLW-0951] Led 914 nets round the cluster, 430 west and 484 east.
  [INFO RSZ-0038] Inserted 14344 buffers in 2356 nets.
  [INFO FLW-0952] Split the loads of 12 clock buffers over a fanout of 8.
  [INFO FLW-0948] Clock balance: 324 pad buffers in 3 rounds, target 3.630 ns.
  [INFO RSZ-0032] Inserted 292 hold buffers.
  Total          4326710       1431583           33.09%             0 /  0 /  0

Every Metal1 rail across the engine columns has 85 (VSS) or 90 (VDD) vias
over u_engine0's width in the new floorplan, where the two rails beside the
engine rows had none in top-route-4. The table compares the flow's figures.

=================================  ==================  ==================
Figure                             top-route-4         top-route-5
=================================  ==================  ==================
placed clk_core WNS, TNS           -1.90, -589 ns      -2.60, -206 ns
placement repair buffers           8,615               14,344
setup after the tree's repair      -0.051 ns           -0.246 ns
hold buffers after the tree        364                 292
SRAM clock leads (hook)            0.837 to 0.955 ns   0.820 to 0.957 ns
global-route overflow              0                   0
global-route report WNS, TNS       -0.35, -22.47 ns    -0.21, -0.52 ns
slew misses at global route        91                  28
detailed-routing violations        0                   0
=================================  ==================  ==================

Detailed routing took 91 minutes on 14 threads, beside the sign-off run of
top-route-4, and ended with no violation. The final stage (fill, the flow's
report with its IR drop, GDS) was not run in this session, so the top's
GDS and the figures of top-route-4 are the latest.

3. Not done
===========

The whole sign-off run of this database, which decides whether the
crossings, electrical, slack and ir rows of signoff/pending can go, was
not made in this session. The dispatcher's cells outside the west column
are still there, and still give the worst setup paths.
