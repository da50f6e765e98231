==============
engine-eco-1
==============

1. Run
======

``make -f flow/flow.mk LEVEL=dcmp_engine flow-eco`` was run three times on
the routed database of engine-route-1, to buffer the four SRAM outputs that
miss their capacitance limit (flow/common/eco.tcl, commit 4070bda).

2. Results
==========

The repairs themselves worked. With the wires extracted, the script buffered
24 SRAM outputs whose loads lie over 150 um away and added three hold
buffers. Rerouting did not work, as listed below.

==================================  ==============================================
Attempt                             Outcome
==================================  ==============================================
from 6_final.odb, incremental GRT   GRT-0116, global routing ended with congestion
from 6_final.odb, congestion        DRT-1010 on untouched nets, such as
allowed                             ``non-orthogonal wire begin=(615.36, 668.3)
                                    end=(616.32, 654.78), layer Metal2 on net net18``
macro and port nets rerouted too    272,899 violations after the first pass
from 5_2_route.odb                  208,895 violations at 90% of the first pass
==================================  ==============================================

The wires that the router rejects are the ones it reads back from the
database at macro pins and ports. The cause was not found in this run, and
the runs were stopped. The stage was changed to route every signal net again
from a fresh global route, which converged (engine-eco-2).
