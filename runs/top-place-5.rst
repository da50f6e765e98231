=============
top-place-5
=============

1. Run
======

The top was placed twice more, on a separate checkout with the flow of
commit e563f54 and the routed engine's views, to measure the dispatcher
change of commit 89a7340 in two steps. Each run went from synthesis to
detailed placement on four threads in about 35 minutes.

2. Results
==========

The placed figures are listed below (slow corner, ideal clocks).

=============================  ============  =========  ===================================
RTL                            WNS (ns)      TNS (ns)   Worst path
=============================  ============  =========  ===================================
810e0d3 (top-route-1)          -6.47         -1,162     u_dispatch.taken_flow to
                                                        flow_length
write stage only               -0.97         -11.4      u_dispatch.taken_flow to
                                                        update_length (table read and sum)
89a7340 (read stage as well)   -2.74         -14.7      u_history.g_engine[0].fetch_register
                                                        to g_bank[4].u_arbiter.request_address
=============================  ============  =========  ===================================

The flow table's path no longer appears among the worst paths once both
stages are in. The worst path of the last run is the crossbar's request from
engine 0's fetch head register, placed by the north engines, to the arbiter of
bank 4 in the south strip. It crosses about 5 mm of the die through eleven
buffers (from 5.40 to 10.65 ns), which is the case that the crossbar change
of 810e0d3 left open. In the run before it the same path was not the worst,
so its slack depends on where the placer puts the head register between the
two strips.

3. Fix
======

Each engine's fetch and write heads are to be split by strip, one head
register beside the north strip and one beside the south strip, loaded from
the engine's queue according to the bank that the request targets, so that
the bank arbiter reads a register in its own strip. The placement target of
-0.43 ns is not met until then.
