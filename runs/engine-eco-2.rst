==============
engine-eco-2
==============

1. Run
======

The ECO stage (``make eco-dcmp_engine``, flow/common/eco.tcl as committed
with this record) was run on the routed database of engine-route-1 with four threads, after engine-eco-1 had
shown that rerouting only the touched nets does not converge. This time the
placement is kept and every signal net is routed again from a fresh global
route. The stage took 17 minutes.

2. Results
==========

With the routed wires extracted (nominal RC), the script buffered 24 SRAM
outputs whose loads lie over 150 um from the pin, among them the four FIFO
outputs that sign-off had found over 64 fF, and added three hold buffers.
The tool's own lines follow.

::

  [INFO FLW-0941] ECO buffers 24 overloaded drivers.
  [INFO RSZ-0032] Inserted 3 hold buffers.
  [INFO FLW-0940] ECO reroutes 30651 nets.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO GRT-0015] Inserted 21 diodes.
  [INFO DRT-0199]   Number of violations = 0.
  worst slack max 0.98
  worst slack min 0.04

Global routing had no overflow. Detailed routing reached 0 violations in its
seventh pass, the antenna repair added 21 diodes, and the second routing
after it ended at 0 as well. The report after fill lists one pin over the
fanout limit of 8 (place12127/X, fanout 9), whose net did not change in the
ECO, which suggests that a new diode is counted. 

3. Sign-off
===========

``signoff run signoff/dcmp_engine.toml`` on the ECO's database found the
capacitance misses gone and setup slack up to +0.374 ns, but its routing and
DRC checks failed on minimum metal area, as below.

::

  FAIL  routing      5 of 10 items passed
        fail rules/Min_Area/Metal2: 8947 in .../routing/violations.txt: _00005_ at 199.200 311.220 um ...
        fail rules/Min_Area/Metal3: 693 ...
        fail rules/Min_Area/Metal4: 113 ...
  FAIL  drc          3 of 8 items passed
        fail rule/M2.d: 22752 of 'Min. Metal2 area (um2) = 0.144' ...

The flow's own detailed routing of the same block had none of them. Adding
the flow's pin_access step before the ECO's global route left the count
unchanged (8,938 on Metal2). The ECO's routing call thus differs from the
flow's routing stage in a way that has not been found, so
sign-off reads the finish stage's database again, the engine's views come
from it, and the ECO stays available as ``make eco-LEVEL`` with its views in
build/LEVEL/abstract_eco.
