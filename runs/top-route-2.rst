=============
top-route-2
=============

1. Run
======

Global routing of the top's clock-tree database of top-place-10 (RTL of
commit d4f7fc7, flow of commit 657fda0), with ``make route-dcmp_top`` on
eight threads, and beside it the same global route on a copy of that
database with the Metal3 adjustment at 0.3 instead of 0.5 (the flow's
global-route step alone, six threads). Both ran the thirty extra passes of
GLOBAL_ROUTE_ARGS with congestion allowed.

2. Results
==========

Overflow from the congestion reports after ten and twenty passes (the
reports list at most 20,000 gcells, so the 0.5 figures after twenty passes
are a floor):

================================  ===============  ===============
Overflow                          Metal3 at 0.5    Metal3 at 0.3
================================  ===============  ===============
after 10 passes                   25,496           14,016
after 20 passes                   32,548 or more   21,698
horizontal, gcells with capacity  9,891 (10)       1,603 (10)
horizontal, gcells of no capacity 4,786 (10)       8,368 (20)
vertical, gcells of no capacity   9,377 (10)       9,231 (20)
================================  ===============  ===============

Neither converged. With Metal3 at 0.5 the overflow in gcells with capacity
lay across the middle of the north and south channels (x 1,500 to 1,750 um),
where every east-west wire of a channel passes. With Metal3 at 0.3 that
part fell to 1,600, and what is left lies in gcells of no capacity, almost
all at x 250 to 500 um and y 1,100 to 1,300 um: just inside the west edge
of u_engine0 and u_engine2, at the height of the dispatcher and of the
split buses' drivers in the west column.

Nets that the router laid through the engines there (tracing each to its
first non-buffer driver) include the far write heads' commit fields
(write_register[10] to [17] of both heads, which reach the commit return
registers through the select between the two heads), the far-strip return
registers, scan_en and outputs of u_engine1.

3. Diagnosis
============

- The channels' middle needs Metal3: at 0.5 the north and south channels'
  middle cut had too few east-west tracks, as the plan's count of about 760
  wires at 65% use foresaw. The top keeps Metal3 at 0.3 (commit after this
  run).
- The west column is full at mid-height. It carries the far traffic of
  u_engine0 and u_engine2 the column's whole height (two fetch and write
  heads and two return buses, about 350 wires), the 64 split buses to both
  corners, and the dispatcher with the ingress. Its 250 um give about 620
  vertical tracks with the adjustments of the top.
- Each commit field is selected between the near and the far head of its
  engine before the commit return register, so that register sits between
  the two heads, and its wires cross the cluster.

4. Next steps
=============

- Widen the west column, from the congestion map, or move the far traffic
  of one west engine to the east channel.
- Register the commit fields at each head and select between the two
  registers beside the dispatcher.
- Place the bus split's drivers where global placement put them, instead
  of the middle of the column (they lead the placed timing of top-place-10).
- The flow's incremental global route after the power recovery step does
  not allow congestion (top-route-1 stopped there with GRT-0116), so the
  route stage cannot pass to detailed routing until the overflow is gone.
