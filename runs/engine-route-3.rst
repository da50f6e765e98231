================
engine-route-3
================

1. Run
======

The engine (RTL of commit e837e64, flow of commit df8f741) was rebuilt from
its placed database of engine-route-2 with ``make abstract-dcmp_engine`` on
six threads: the clock-tree stage and everything after it, and the three
timing views, one session a corner. ``signoff run signoff/dcmp_engine.toml
--record`` was then run whole on the result, in both modes at every corner.
The flow took 23 minutes and the sign-off run 26.

2. Changes against engine-route-2
=================================

- After the SRAM output buffers, the clock-tree stage runs repair_design
  with a slew and capacitance margin of 20%: 8 slew misses and 1
  capacitance miss on estimated wires, 8 buffers and 1 resize.
- The SRAM clock hook takes no net that its own buffers drive as a source.

3. Results
==========

::

  [INFO FLW-0923] u_fifo.u_sram.u_macro: clock 0.798 ns, offset 0.956 ns, slew 0.047 ns
  [INFO FLW-0923] u_window.u_sram.u_macro: clock 0.838 ns, offset 0.930 ns, slew 0.049 ns
  [INFO RSZ-0032] Inserted 131 hold buffers.
  SIGNOFF PASS dcmp_engine: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

=================================  ==================  ==================
Figure                             engine-route-2      engine-route-3
=================================  ==================  ==================
verdict                            FAIL (electrical)   PASS, 28 checks
setup slack, slow corner           +0.253 ns           +0.218 ns
hold slack, fast corner            +0.012 ns           +0.039 ns
slew and capacitance misses        1 and 0             0 and 0
SRAM clock lead, FIFO / window     0.946 / 0.757 ns    0.956 / 0.930 ns
hold buffers after the tree        .                   131
global-route overflow              0                   0 (29.3% used)
detailed-routing violations        0                   0
DRC, LVS                           0, clean            0, clean
IR drop (VSS, VDD)                 0.108%, 0.038%      0.108%, 0.038%
power, workload                    37.7 mW             37.7 mW
=================================  ==================  ==================

The worst setup path runs from u_copy.current_valid to the window SRAM's
B_MEN, and the worst hold path from the port hrsp_data[62] to its input
register, against the port budget. These views are the ones the top reads.
