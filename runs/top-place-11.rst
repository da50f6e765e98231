==============
top-place-11
==============

1. Run
======

A trial of setup repair at the end of the top's placement, on the
placement of top-route-5 (RTL d4f7fc7, flow eb5cce8), in scratch sessions
outside the repository's build, on 4 threads.

The flow's placement repairs slew, capacitance and fanout only
(repair_design); setup is first repaired after the clock tree
(post_cts.tcl). The placed top of top-route-5 read -2.60 ns at the slow
corner with ideal clocks (TNS -206 ns), against the -0.43 ns that the
specification asks of a placed level. Its worst endpoints are the
dispatcher's byte count (u_dispatch.taken_bytes) and the history banks'
request registers.

2. Results
==========

On 3_place.odb with the slow corner alone (repair_timing -setup,
1,000 iterations at most, then detailed_placement):

::

  before: worst slack max -2.60, tns max -206.17
      final |      22 |      95 |        9 |      0 |     8 |    +0.0% |    0.009 |        0.0 |        0.0 |      0 | ...
  repair took 23 s
  after: worst slack max -0.03, tns max -0.08

With flow/dcmp_top/post_place.tcl sourced as the flow sources it, on
3_4_place_resized.odb legalized again, both corners loaded as in the
flow (the slow corner's setup shown):

::

  worst slack max -2.72, tns max -262.94
      final |      26 |     103 |        9 |      0 |     8 |    +0.0% |   -0.058 |       -0.1 |       -0.1 |      1 | u_history.g_bank\[5\].u_arbiter.request_data\[3\]$_DFF_P_/D
  [INFO FLW-0980] Placement violations after the setup repair: .
  worst slack max -0.06, tns max -0.06

Sizing and 9 buffers take the placed top within the specification's
-0.43 ns. The misses were not long wires that need the RTL but drivers
left at the sizes of synthesis. The hook is in the top's placement from
commit bf56677; a placed top built with it is the build from an empty
folder that started on that commit (run record to follow).
