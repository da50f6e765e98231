=============
top-route-1
=============

1. Run
======

The top (RTL of commit 810e0d3, with the assertion change of 750bbc2, which
leaves the synthesized netlist unchanged) was built with ``make
finish-dcmp_top`` on ten threads, with the routed engine's views of
engine-route-1. It was meant to reach GDS however dirty, so that every class
of violation is seen. The clock-tree stage was run three times and global
routing twice, each time with a fix named below.

2. Synthesis and placement
==========================

Synthesis gave 38,928 cells (32,800 without buffers, 10,366 flip-flops).
Placement reached the floorplan as designed, with clk_core at -6.47 ns
(TNS -1,162 ns) and ideal clocks. The worst path is the flow table's commit
update in the dispatcher.

::

  Startpoint: u_dispatch.taken_flow[1]$_DFF_PN0_
  Endpoint: u_dispatch.flow_length[97]$_DFFE_PN0P_
     1    0.29    2.64    1.92    8.53 v _35231_/Y (sg13g2_nand2_1)
     1    0.30    2.31    2.58   11.60 ^ _35232_/Y (sg13g2_a21oi_2)
                                 14.39   data arrival time
                                 -6.47   slack (VIOLATED)

The registered flow number selects one of sixteen table entries, the sum
with the committed byte count is saturated at 2,048, and the result is
written back into all sixteen entries, in one cycle. The entries spread over
the west column, and two gates drive 0.3 pF of wire each, which the
placement's repair left alone.

3. Clock tree
=============

The three trees are compared below. Each was built on the same placement.

=======================  ==============  =================  ===================
Setting                  Insertion       Setup repair       Outcome
=======================  ==============  =================  ===================
buffers every 100 um     about 6.3 ns    3,168 endpoints    stopped, WNS -7.3 ns
                                                            after 370 passes
buffers every 600 um     about 5.0 ns    2,659 endpoints    stopped, WNS -6.6 to
                                                            -7.2 ns after 1,160
                                                            passes
buffers every 600 um,    5.0 ns, skew    bounded to 300     4,749 hold buffers
bounded repair           4.84 ns         passes
=======================  ==============  =================  ===================

The clock path to a dispatcher register shows where the insertion comes
from: fifteen delay buffers after the root, which the tree builder adds to
balance the register tree against the engines' clock tree path, and a
2 mm trunk wire with 1.91 ns of slew.

::

  0.91 ^ delaybuf_157_clk_core/A (sg13g2_buf_16)
   ...   fifteen buffers of 0.07 ns
  1.98 ^ clkbuf_regs_0_clk_core/A (sg13g2_buf_16)
  3.34 ^ clkbuf_2_1_0_clk_core_regs/A (sg13g2_buf_16)   slew 1.91 ns
  4.17 ^ u_dispatch.held_flow[2]$_DFFE_PN0P_/CLK

The SRAM clock hook fed every macro from a tree net within 400 um, but with
register arrivals that spread by several nanoseconds around one macro, its
leads came out between -0.80 and +0.86 ns.

4. Global routing
=================

The first global route placed 1,688 diodes at the engine boundary and was
still removing overflow after 25 of its 30 extra passes, at about 1.5 minutes
a pass. The overflow lay at the engines' port edges, where the edge cells of
the abstract have no horizontal capacity (``capacity:0 usage:1``), and in
the channel beside the south engines' ports. It was stopped and run again
with ten passes and congestion allowed, and ended as below.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          916847        315164           34.37%             0 /  3 / 25092
  Metal3         1132843        449950           39.72%             8 /  0 / 61
  Metal4          922240        206664           22.41%             0 /  2 / 13664
  Metal5         1126690        231353           20.53%             2 /  0 /  6
  [ERROR GRT-0116] Global routing finished with congestion.

The stage then stopped in the flow's incremental global route after the
power recovery step, which does not allow congestion. The overflow of 38,823
is on the vertical layers, at 34% and 22% average use, so it is local: the
engines' port edges, whose pins all enter on Metal4, and the 1,688 diodes
beside them. Detailed routing was not started, and the top has no routed
database or GDS from this run.

5. Fixes for the next run
=========================

- Pipeline the flow table's commit update in the RTL: the sum is registered
  and the table is written one cycle later, with the commit count, so that
  no start reads a stale entry. A trial of this change passed the testbench
  at 6,434 bytes per 1,000 cycles.
- Build the top's tree with a trunk of its own from the west edge, rather
  than from the tree builder's latency balancing, and a buffer distance
  between 100 and 600 um.
- Keep a routing halo along the engines' port edges, spread the engine pins
  over more of the edge, and place the boundary diodes away from the pins.
