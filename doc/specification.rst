=============================
Kohat-DCMP Specification
=============================

1. Design
=========

Kohat-DCMP is the LZS packet decompressor that follows decryption in the VPN
gateway processor, one per chip. It expands stateful LZS payloads
(ANSI X3.241, history kept across packets) for 16 flows. Compressed packets
arrive on a 64-bit AXI4-Stream ingress in the clk_core domain. A dispatcher
gives each packet to one of four engines. Each engine parses one token per
cycle and copies up to COPY_LANES bytes per cycle. A copy that reaches before
the packet's first byte reads the flow's saved tail from eight shared history
banks. The engines write their output into four striped reorder banks, which
drain in arrival order through an asynchronous FIFO to a 64-bit AXI4-Stream
egress in the clk_egress domain. Configuration and status travel as in-band
packets.

The ports, packet formats, error rules and reset behaviour are given in the
interface document (doc/interface.rst). This document gives the structure,
the budgets and the floorplan.

The design has two levels. The engine (dcmp_engine) is a hardened partition,
placed four times as u_engine0 to u_engine3. The top (dcmp_top) holds the
dispatcher, the history and reorder banks, the asynchronous FIFO, the control
unit and the four engines.

1.1 Targets
-----------

The targets of the specification are listed below.

==============================  ============================================
Target                          Value
==============================  ============================================
clk_core                        117.5 MHz (8.51 ns), slow corner 1.08 V 125 C
clk_egress                      125 MHz (8.0 ns), asynchronous to clk_core
Scan shift                      25 MHz (40 ns), modes func and shift
Uncertainty                     setup 3% of the period, hold 50 ps
Ingress port delays             3.4 ns in and out
Egress port delays              4.0 ns in and out
Channels between engines        40 um at most
Static IR drop                  3% per rail, 1.5% engine and 1.5% top
Sustained throughput            6 output bytes per clk_core cycle
History fetch, no contention    7 cycles
Cells                           17,000 per engine, 14,000 top, 31,000 unique
==============================  ============================================

2. Clocks, modes and resets
===========================

2.1 Clocks and modes
--------------------

The two clocks and the two modes are listed below.

=========  ==========  ==========  ================================================
Mode       clk_core    clk_egress  Settings
=========  ==========  ==========  ================================================
func       8.51 ns     8.0 ns      scan_en = 0, scan_mode = 0
shift      40 ns       40 ns       scan_en = 1, scan_mode = 1, no chain mixes clocks
=========  ==========  ==========  ================================================

The clocks are asynchronous. The only paths between them are the asynchronous
FIFO's Gray pointers, its storage read and the two reset copies. Each is bound
by a maximum delay of one destination period, with its written reason in the
constraints.

The clk_core tree drives the four engine clock pins, the top's clk_core
flip-flops and 16 SRAM clock pins. The top's tree is balanced to the engines'
insertion delay from their timing views. The kit's SRAMs have hold times of
0.85 to 1.06 ns on address, data and mask at the slow corner, so every SRAM
clock pin is clocked 0.8 to 1.0 ns ahead of the registers that drive and
capture it, with a clock slew under 0.2 ns. The clock-cell list has fanout 8
at most, because the kit's Liberty limits fanout to 8.

2.2 Clock trees
---------------

Each level's tree is built by the flow's clock-tree synthesis with clusters
of at most 8 sinks, after the SRAM clock pins have been taken off the clock
net. Once the tree exists, every SRAM gets a clock buffer of its own, fed from
the tree net whose arrival lies nearest to 0.9 ns before the mean arrival of
the registers that drive and capture the macro, with a second buffer at the
pins where the branch is longer than 250 um. At the top only tree nets driven
within 400 um of the macro are taken. The engine's tree came out as listed
below (run engine-route-1, slow corner, extracted wires).

==============================  =============================================
Figure                          Engine
==============================  =============================================
register insertion delay        1.548 to 1.783 ns, mean 1.711 ns
register skew                   0.235 ns
SRAM clock lead                 0.83 to 0.86 ns, slew under 0.05 ns
hold buffers after the tree     175
==============================  =============================================

The engine's timing views carry its clock tree path (0.46 ns minimum,
1.30 ns maximum at the slow corner, including the SRAM branches), and the
top's tree balances the engine clock pins against it.

2.3 Resets
----------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. Each engine synchronizes rst_core_n again.
A reset reaches the other side of the asynchronous FIFO only as a copy that is
asserted and released synchronously there, through two synchronizer stages.
The FIFO pointers cross through four stages, two more than the reset copies,
so a reset copy always arrives before a pointer that the reset has cleared.
scan_mode routes the reset ports around the synchronizers.

The minimum reset length follows from the FIFO pointers. When rst_core_n falls,
the write pointer clears at once. The copy of the core reset is seen in
clk_egress after at most three clk_egress edges (24.0 ns: two stages and one
edge lost to metastability), and the read side then clears its read pointer.
That pointer must already be zero when the core side's read-pointer
synchronizer leaves reset, so the core reset must last at least 24.0 ns plus
one clk_core cycle for the cleared value to reach the first stage, 32.51 ns.
The egress reset gives the mirror case with three clk_core edges
(25.53 ns) plus one clk_egress cycle, 33.53 ns. The minimum of both resets is
therefore set at 4 clk_core cycles, 34.04 ns.

3. Engine
=========

3.1 Units
---------

The engine's units are listed below with their first cell estimates.

==================  ======================================================  ======
Unit                Function                                                Cells
==================  ======================================================  ======
input FIFO          2P 256x32 macro written from disp\_, boundary queue     800
parser              64-bit bit window, one token per cycle                  2,500
copy unit           source select, COPY_LANES lanes, near-history file      7,500
window              2P 512x32 macro, output packer, aligned word writes     1,700
history port        fetch requests, fetch buffer, streamed writes, commit   2,500
output, control     rob\_ word stream, reset synchronizer, clock gates      2,000
==================  ======================================================  ======

3.2 History fetch
-----------------

An uncontended history fetch takes the seven registered stages below, which
meets requirement 3 with two register stages in each direction for wires of up
to 5.5 mm.

=====  ================================================================
Cycle  Stage
=====  ================================================================
1      engine hreq\_ output register
2      the engine's fetch head register in the channel
3      bank grant and request registers, address at the SRAM pins
4      SRAM read
5      bank data register at the SRAM pins
6      strip return register, selecting among the four banks of a strip
7      engine hrsp\_ input register, behind the select of the two strips
=====  ================================================================

Each engine has a fetch queue and a write queue at the top, and each queue
feeds two head registers, one for each history strip. The queue and the head
registers together hold the engine's 8 credits of the channel. A request is
loaded into the head register of its bank's strip (bit 2 of the flow), and
only when neither head of the queue holds a request or the one that does is
being released, so at most one of an engine's two fetch heads, and one of its
two write heads, holds a request at a time. The far write head has a second
register behind it, which is loaded from the queue like a head and reloads
the head in the cycle of the far strip's release. The queue counts it from a
registered copy of that release, so no path runs from a far bank's grant
register to the queue and back to the far head in one cycle (that path
missed by 3.32 ns at placement, runs/top-place-8.rst). A fetch head is
reloaded in the cycle of either strip's release. Requests therefore leave in
order, and the cycle timing is that of a single head. A fetch goes straight
into an empty fetch head register, so the queue adds no cycle without
contention. A write always passes through its queue, which costs one cycle of
write latency and saves an 85-bit multiplexer per engine.

The heads for the far strip and the return register from it lie where the
engine's far-strip wires must run, since the engines block Metal1 to Metal5:
in the west column for u_engine0 and u_engine2, and in the east vertical
channel for u_engine1 and u_engine3, at the end of the far strip's channel.
The placement hook flow/dcmp_top/far_registers.tcl moves them there after
global placement, so that the placement's repair buffers their wires along
the channels. The same hook takes out the buffers that timing-driven global
placement kept on their nets, and splits each of the dispatcher's 64 data
and go bus bits, which drive all four engines, into one buffer for each row
of engines where the west column meets the north and south channels
(runs/top-place-8.rst to top-place-10.rst). With one head per engine, the
placer put the head beside the engine's port edge, and the far strip's
request crossed about 5 mm over the engines, where no buffer can stand
(runs/top-place-5.rst, runs/top-route-1.rst).

Every other net with pins above and below the cluster's middle and a pin
over the cluster's width is then led round the cluster by
flow/dcmp_top/detours.tcl. It gets a buffer at the corner of each half that
it reaches, in the west column or the east vertical channel, whichever is
nearer the middle of its pins, and the buffers of global placement on it are
taken out first. Without them, the placement's repair buffered such nets in
a straight line across the engines, and the global route of top-place-10
overflowed by 9,300 gcells of no capacity over the engines
(runs/top-route-2.rst). About 940 nets are led round, half of them each
way.

The arbiter beside each bank sees every engine's two head registers and
grants at most one of them per cycle. It registers the grant, together with
the address, data and byte mask for the SRAM. The grant register releases the
head register one cycle later, and the arbiter ignores that engine's head in
the cycle after a grant, because the head still holds the granted request
then. A head is therefore granted at most once every two cycles. This gives
8 history bytes every two cycles per engine for fetches and again for writes,
which matches the 4 bytes per cycle of COPY_LANES = 4.

A bank arbiter grants fetches ahead of writes. Fetches of different engines
are served round robin, writes of different engines likewise, and a write
that has waited eight cycles is granted next. A commit is granted like a
write but takes no SRAM cycle. The commit goes back to the flow table from
the engine's write head when the grant register releases it, which is after
the SRAM cycle of every earlier write of that engine. hwr_credit follows the
release by one cycle.

The crossbar's registers are listed below. No register-to-register path
crosses the die more than once in a cycle.

=====================  ==================  =============================================
Register               Count               Paths across the die
=====================  ==================  =============================================
fetch and write head   2 x 2 per engine    to the arbiter and request register of a bank
far write second       1 per engine        none (beside the far write head)
grant                  2 x 4 per bank      back to the head registers and the queues
commit return, credit  1 each per engine   from the grant registers
bank data              1 per bank          to the strip return registers of its strip
strip return           2 per engine        through the strip select to the engine
=====================  ==================  =============================================

The SRAM read access at the slow corner is 6.56 ns of the 8.51 ns
period (6.89 ns with the 5% derate), so every SRAM output is captured in a
flip-flop at the macro pins with no logic in front of it.

4. Top
======

4.1 Units
---------

The top's units are listed below with their first cell estimates.

======================  ======================================================  ======
Unit                    Function                                                Cells
======================  ======================================================  ======
dispatcher              flow table with tickets, engine select, order credits   2,500
history crossbar        request and return pipelines, eight bank arbiters       5,000
reorder                 write schedule, ring space, order queue, drain          2,500
asynchronous FIFO       16 entries of 81 bits, Gray pointers                    2,000
control and egress      status counters, egress register slice, abort beat      2,000
======================  ======================================================  ======

4.2 Dispatch and flow hold
--------------------------

A packet whose flow has a packet between dispatch and commit goes to the
engine that holds the flow's latest packet. Any other packet goes to an idle
engine when there is one, searched from the engine after the last one
chosen, and otherwise to the engine with a free waiting slot and the fewest
words in its input FIFO, the lowest engine number on a tie. The fill is read
from the dispatcher's input credit counts, and the choice is registered one
cycle ahead. The ingress stalls when the
chosen engine has no free slot, when no engine has one, or when the
dispatcher has none of its 16 order credits left. Each packet takes its flow's next
ticket at dispatch, and the engine's oldest packet not yet started gets its go
only when the flow's commit count equals that ticket. A packet therefore
starts only after the commit of its flow's previous packet has been performed,
whichever engines they run on, and two packets of one flow never run at once.
A flow-reset control packet takes a ticket like a data packet of its flow.

A commit updates the flow table in four cycles. The commit is taken and its
flow number registered, the flow's entry is read from that register in the
next cycle, the new head and saturated length are registered, and the entry
and the flow's commit count are written in the fourth cycle, so the flow's
next packet can get its go in the cycle after that write. With the read in
the cycle of the pick, the placed top missed by 1.37 ns on it
(runs/top-place-7.rst). Two
commits of one flow are always a whole packet apart, so no read meets a
pending write of the same entry.

4.3 Reorder and drain
---------------------

Word n of engine e's output goes to reorder bank n mod 4 at row
128 e + (n div 4) mod 128, so each engine owns 2 KB spread over the four
banks. In cycle t engine e may write only bank (t + e) mod 4, so sequential
words from all engines go out at one word per cycle after a wait of at most
three cycles. The drain reads two consecutive words from two banks each cycle,
which gives the 8 bytes per cycle that the egress needs. Reorder space is
returned to an engine only after the drain has captured the word.

The arrival order reaches the drain through an order queue of 16 packets
beside the drain in the east column. The dispatcher, in the west column,
writes it through a register and holds one credit per entry. The drain
returns a credit through a register when it takes a packet from the queue,
so neither direction crosses the die more than once in a cycle.

5. Workload and throughput budget
=================================

Throughput is measured on a fixed synthetic workload that model/workload.py
builds with seed 20481 and model/gen_cases.py writes as the workload case.
It contains 100 packets over the 16 flows, each of 64 to 1,500 output bytes
(uniform). The flows arrive in shuffled rounds of all 16, and after any packet
another packet of the same flow follows with a chance of 0.15, so the workload
holds back-to-back packets of one flow. The first 16 packets (one per flow)
are the warm-up. The content of each flow is listed below.

=========  ===============================================================
Flows      Content
=========  ===============================================================
0 to 2     HTTP request headers with cookies and JSON bodies
3 to 5     JSON log lines
6 to 8     IPv4 and UDP headers with telemetry records
9 and 10   syslog lines
11 to 15   the above mixed with random bytes (20% to 60% of the records)
=========  ===============================================================

Every packet is compressed by the greedy LZS compressor with the flow's
history, so packets copy from earlier packets of their flow. The workload
figures over the 84 measured packets are given below.

==================================  ==========
Figure                              Value
==================================  ==========
compression ratio (output/input)    3.19
literal share of output bytes       0.136
mean match length                   12.1 bytes
past-start copies per packet        30.2
mean packet, output bytes           866
mean packet, input bytes            272
==================================  ==========

The testbench prints FIGURE egress_bytes_per_kcycle N with
N = 1000 (B - B16) / (T - T16). B is the output byte count of all packets and
B16 that of the warm-up packets (85,873 and 13,132). T is the clk_core cycle
in which the last beat of the last packet leaves the egress and T16 the cycle
of the last beat of packet 16. The RTL gives 6,444 on the workload.

The two budgets follow from the reference model. An engine needs 1.5 output
bytes per cycle for 6 bytes per cycle at the egress. The cycle model charges
one cycle per literal, ceil(length / COPY_LANES) cycles per match, one cycle
for each window word or history row read beyond that, 14 cycles at every
packet start (dispatch and near-history load) and 7 cycles for the first
past-start fetch of a packet. On the workload this gives the engine rates
below.

===========  ======================  ============================  ===========
COPY_LANES   Busy cycles per byte    Bytes per cycle, mean packet  Duty needed
===========  ======================  ============================  ===========
2            0.610                   1.60                          94%
3            0.485                   2.00                          75%
4            0.429                   2.25                          67%
===========  ======================  ============================  ===========

The copy unit issues at the model's rate. It holds 8 reorder-word and 4
history-row reservations, which cover the five cycles from an issue to the
return of its reservation, since a long copy completes a history row every
second issue. The nibble tokens of a long match, and a following match of the
same offset, continue the copy in progress, and the window word under the
last access is kept across tokens, so a nibble costs no window read of its
own. In the history part of a copy the parser marks a token that a token of
the same offset follows, so the copy unit keeps its last history row for the
next token, and the next token's fetch starts at the row after it. Each
history row is therefore fetched once for a run of such tokens. A far-strip
write is credited as fast as a near-strip one (section 3.2).
The testbench's copy-rate phase (history run) sends one packet on each flow
in turn, 8 literals and a copy of 12,000 at offset 8, and takes 3,047 to
3,052 clk_core cycles a packet from the first ingress beat to the last egress
beat on either strip, against 3,022 by the cycle model (3.94 bytes per
cycle). Its history copy-rate phase fills each flow's 2,048 history bytes and
then sends two packets that read only the history: one copy of 2,000 at
offset 2,047 takes 541 to 548 cycles, and 100 literals followed by 100
copies of 16 at offset 1,900 take 542 to 551, against 521 by the cycle
model. From its first to its last egress beat the long copy moves 4 bytes
per cycle. The rest is latency that the model leaves out, so the phase
allows the model plus 32 cycles.

The ingress writes 4 bytes per cycle into one engine, so 6 output bytes per
cycle need 6 / R input bytes per cycle at a compression ratio R. At R = 3.19
this is 47% of the ingress cycles, and the ingress alone would allow R down
to 1.5. The cycle model shows that in-order drain, reorder space and flow hold
cost more than that. With the dispatch rule of the plan (an idle engine first,
else the engine with a free waiting slot and the fewest input words) the
workload gives the figures below.

===========  ==========================  ===================================
COPY_LANES   Ticket rule, any engine     In-flight flow to its own engine
===========  ==========================  ===================================
2            4,694                       5,131
3            5,685                       6,229
4            6,266                       7,267
===========  ==========================  ===================================

The lowest compression ratio at which 6,000 holds at COPY_LANES = 4 was found
by mixing random bytes into the corpus. In the cycle model it is about 2.1
with any engine and about 2.0 when a packet whose flow is in flight is placed
on the engine that holds the flow's latest packet. The RTL needs a little
more. The testbench's sweep (``make ratio-sweep``, seed 1) gives the figures
below.

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Ratio  3.19   3.02   2.75   2.71   2.69   2.54   2.49   2.36   2.20   1.94
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Bytes  6,444  6,993  6,389  6,399  6,487  6,220  6,217  6,021  5,702  5,384
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Every mix down to a ratio of 2.33 (6,007, between the 2.36 and 2.20 points)
meets 6,000, and the mix at 2.20 misses it, so 6,000 holds down to a ratio of
about 2.3. Mixes of nearby ratios scatter by a few hundred bytes per 1,000
cycles (6,444 at 3.19 against 6,993 at 3.02). The gap between the RTL and the
cycle model was not traced.

In the cycle model, five other seeds of the same workload (ratios 2.7 to 3.0) give 6,440 to 7,300
with any engine and 6,900 to 7,470 with the flow's own engine. A packet held
in another engine's waiting slot blocks that engine until its flow's commit,
so the dispatcher keeps a packet whose flow is in flight on the flow's own
engine (section 4.2). The same model with a fallback to any free slot when
the flow's engine is full gave 6,266 again at COPY_LANES = 4, so the rule has
no fallback. For the arrival order 0, 1, 2, 3, 0, 0, 1, 2, 3 of 1,500-byte
packets at 2:1 both rules finish at the same time, because the three packets
of flow 0 run in turn. The flow's own engine stalls the ingress for 108 cycles
there, while the other rule leaves one engine idle for 559 cycles.

6. Protocol models
==================

The history write, commit and flow-hold protocol and the in-order release
were model-checked in Murphi (``make model``, rumur) before the dispatcher and
reorder RTL were written. The two models and their runs are listed below.

=====================  ======================================================  ===========  ======
Model                  Scope                                                   States       Time
=====================  ======================================================  ===========  ======
history_protocol.m     messages between the flow table, 3 engines of 2 slots,  12,170,532   2 min
                       the bank arbiter and the drain, 2 flows, 6 packets
dispatch_cycle.m       the dispatcher cycle by cycle, 3 engines, 2 flows,      634,753      30 s
                       7 packets, order queue of 6, 2-stage commit return
=====================  ======================================================  ===========  ======

Both check ownership (one packet of a flow between go and commit), data (a
started packet sees its predecessor's history), per-flow start order, egress
order and deadlock. A message that a state does not expect is an error. The
message model leaves out bank mapping and timing, status packets and error
commits (they take the flow-reset path), and the clock-domain resets, and it
runs one fetch, one write and one reorder word per packet with 2 write and 1
reorder credits. The cycle model leaves out the banks, the history data,
control packets and the egress FIFO. Both models let a packet of a flow in
flight take any engine, which includes every choice of the dispatch rule of
section 4.2, since that rule only narrows the choice or stalls.

The models settled the points below, which the RTL follows.

- The dispatcher counts the packets that an engine holds from dispatch until
  that engine's commit returns, so the commit return carries its engine.
- Go pulses follow the order of dispatch to each engine, and only the
  engine's oldest packet without a go is compared with its flow's commit
  count.
- A go decided in the cycle in which a commit lands uses the updated count,
  head and valid length together, never a mix of old and new.
- The engine chosen during a packet's last beat counts that packet at once.
- 3-bit tickets suffice, because at most 8 packets of a flow are between
  dispatch and commit return.

Each seeded fault that the models found is a testbench case: a same-flow
packet released on "flow not busy" instead of its ticket, a commit returned
ahead of its last write, a go that mixes old and new flow state, a go given to
an engine's second packet, and an engine choice that ignores the packet in its
last beat.

7. Size and floorplan
=====================

7.1 Cell counts
---------------

The first synthesis of each level gave the counts below, against the
estimates of requirement 2.

==================  ===========  ===========================================
Level               Estimate     First synthesis (COPY_LANES = 4)
==================  ===========  ===========================================
dcmp_engine         17,000       24,823 cells, about 22,300 without ABC buffers
dcmp_top, own       14,000       33,800 cells without ABC buffers
==================  ===========  ===========================================

The bank-local arbitration of section 3.2 (commit 810e0d3) changed the top
to 38,928 synthesized cells, 32,800 without buffers, with 10,366
flip-flops, and the three-cycle flow table update of section 4.2 (commit
89a7340) to 39,126, 33,000 and 10,409. The head registers per strip of
section 3.2 (commit e837e64) gave 39,939 synthesized cells, and the
four-cycle flow table update with the write heads' reload rule (commit
d4f7fc7) 40,109, of which 6,556 are buffers and 10,820 flip-flops. The
engine's netlist was not changed by any of them.

COPY_LANES stays at its planned 4. Two lanes would save the copy unit's
widest multiplexers but the cycle model gives only 4,694 bytes per 1,000
cycles there, and the engine is within its ceiling of 34,000 cells. The top
is over its 28,000 ceiling, because every credit of the engine channels is an
entry of a flip-flop queue at the top (the four write queues alone hold
4 x 8 x 85 bits).

7.2 Engine
----------

The engine's outline follows from its synthesized area. Cells and macros come
to 584,542 um2, so a core of 1,070,104 um2 gives the 54% starting
utilization, and the die is 1,344.96 x 808.92 um. Every port lies on the
north edge, disp\_ west of the input FIFO, hreq\_, hrsp\_ and hwr\_ east of it
and rob\_ at the east end. The input FIFO lies along the north edge with its
pins facing inward (R0), and the window along the south edge (MX). The
engine's supply pins are full-height TopMetal1 straps, 4 um wide at a pitch
of 50.4 um, and Metal5 straps every 20 um cross the SRAMs' Metal4 supply
pins.

7.3 Top
-------

The top's height follows from its rows: two history strips of 191.34 um, two
channels of about 396 um, two engine rows of 808.92 um and the 40 um channel
between them come to 2,832.5 um. Its width follows from its columns: the
west column of 559.68 um, two engine columns with the 39.84 um channel
between them (2,729.76 um), the east vertical channel of 590.88 um and the
reorder banks of 685.92 um come to 4,566.24 um. With margins the die is
4,586.40 x 2,861.46 um (1.60:1). The west column carries the far-strip
wires of u_engine0 and u_engine2 (about 370), the nets led round the
cluster's west side (about 570), the dispatcher with its commit path and
its split buses. It was 259.92 um wide until the global route of
top-route-2, which overflowed there at mid-height, and 409.92 um until
top-route-17, whose global route overflowed there again (5,280 at the
20th iteration, nearly all vertical, at y = 1,050 to 1,200 um) once the
dispatcher's commit path had joined its flow table in the column. The fuse keep-out is a square of a fifth of
the height, 572.64 um, at the north-east corner, with placement and routing
blockages on every layer and no strap. The channels are 404.46 um (north)
and 394.56 um (south) high. About 1,170 nets cross the south channel's
middle, where the first estimate planned about 760, and global routing of
the earlier 320 um channels sent a few hundred long nets round their
congested middles (top-route-16), so the channels were raised to the
height that 65% use of their horizontal tracks needs. The channels between
the engines are 39.84 um (between columns) and 37.80 um (between rows).

The top's grid has TopMetal2 straps of 6 um at a pitch of 50 um across the
engines and banks, joined to the engines' TopMetal1, and vertical TopMetal1
straps outside the engines and the keep-out. Their spacing meets the kit's
TM2.bR rule (scripts/check_tm2_spacing.py).

7.4 RTL freeze
--------------

The RTL is frozen at commit d4f7fc7. From there on, an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit. The measured outlines of the frozen design, read from each level's
routed database, are given below.

============  ========================  ==================================
Level         Die (um)                  Core (um)
============  ========================  ==================================
dcmp_engine   1,344.96 x 808.92         4.80, 3.78 to 1,340.16, 805.14
dcmp_top      4,586.40 x 2,861.46       10.08, 11.34 to 4,576.32, 2,850.12
============  ========================  ==================================
