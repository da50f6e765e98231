==========================
Kohat-DCMP Interface
==========================

1. Ports of dcmp_top
====================

Kohat-DCMP takes LZS-compressed packets (ANSI X3.241, history kept across
packets) for 16 flows on a 64-bit AXI4-Stream ingress in the clk_core domain
and returns the expanded packets, in arrival order, on a 64-bit AXI4-Stream
egress in the clk_egress domain. The two clocks are asynchronous. The ports are
listed below.

================  =====  =======  ===========  ==============================================
Port              Dir    Width    Clock        Function
================  =====  =======  ===========  ==============================================
clk_core          in     1        .            core clock, 117.5 MHz
rst_core_n        in     1        .            core reset, active low, asynchronous assert
clk_egress        in     1        .            egress clock, 125 MHz
rst_egress_n      in     1        .            egress reset, active low, asynchronous assert
ingress_tdata     in     64       clk_core     compressed bytes, byte 0 on bits 7:0
ingress_tkeep     in     8        clk_core     valid bytes of the last beat
ingress_tlast     in     1        clk_core     last beat of a packet
ingress_tuser     in     5        clk_core     bits 3:0 flow, bit 4 control packet
ingress_tvalid    in     1        clk_core     beat valid
ingress_tready    out    1        clk_core     beat accepted when high with tvalid
egress_tdata      out    64       clk_egress   expanded bytes, byte 0 on bits 7:0
egress_tkeep      out    8        clk_egress   valid bytes, contiguous from bit 0
egress_tlast      out    1        clk_egress   last beat of a packet
egress_tuser      out    8        clk_egress   bits 3:0 flow, bit 4 status packet, 7:5 error
egress_tvalid     out    1        clk_egress   beat valid
egress_tready     in     1        clk_egress   beat taken when high with tvalid
scan_en           in     1        .            scan shift enable, 0 in the func mode
scan_mode         in     1        .            test mode, bypasses the reset synchronizers
scan_in           in     11       .            scan chain inputs
scan_out          out    11       .            scan chain outputs
================  =====  =======  ===========  ==============================================

Scan chains 0 to 7 are those of the engines (two each, u_engine0 first),
chains 8 and 9 hold the top's clk_core flip-flops and chain 10 its clk_egress
flip-flops. In the RTL the top's own scan outputs are driven low; the chains
are stitched after placement.

2. Ingress
==========

2.1 Packets
-----------

A packet is the sequence of beats up to and including the beat with
ingress_tlast. ingress_tuser is sampled on the first beat and ignored on the
others. Every beat but the last carries 8 bytes whatever ingress_tkeep says.
The last beat carries as many bytes as ingress_tkeep has set bits, and those
bits must be contiguous from bit 0. A last beat with ingress_tkeep zero adds
no byte, so a packet of one such beat has no bytes.

ingress_tready is low while rst_core_n is asserted and until every engine is
out of reset. It is driven by a flip-flop. After that it falls only when no
engine can take the packet or when the engine that takes it has no room for
the beat. A two-beat buffer passes 4 bytes per cycle to an engine, so the
ingress takes at most one beat every other cycle on average, two beats can be
taken in consecutive cycles, and up to two beats of a packet that must wait
for an engine are taken before ingress_tready falls. A beat presented in the
first cycle in which ingress_tready is high is accepted.

2.2 Data packets
----------------

ingress_tuser[4] = 0 marks a data packet of flow ingress_tuser[3:0]. Its bytes
are an LZS bit stream, read from the most significant bit of byte 0 onwards.
The tokens are listed below.

=============  ==================================  ==============================
Token          Bits                                Output
=============  ==================================  ==============================
literal        0, 8-bit byte                       the byte
short match    1 1, 7-bit offset (1 to 127),       length bytes from offset back
               length field
long match     1 0, 11-bit offset (1 to 2047),     length bytes from offset back
               length field
end marker     1 1 0000000                         ends the packet
=============  ==================================  ==============================

The length field is 00 (2), 01 (3), 10 (4), 1100 (5), 1101 (6), 1110 (7), or
1111 followed by 4-bit nibbles for 8 and more. Each nibble of 1111 adds 15
and is followed by another nibble. The first nibble below 1111 adds its value
and ends the field, so 1111 0000 is 8, 1111 1110 is 22 and 1111 1111 0000 is
23. Bits after the end marker, padding and any further bytes, are discarded.
Each field is taken on its own when the data ends inside a match. The first
field gives its bytes once it is complete (8 once 1111 is read), and each
further nibble gives its own bytes once it is complete, so after 1111 1111 11
the match has given 8 + 15 = 23 bytes.

A copy reads the bytes that the flow produced before, this packet's own bytes
included. The flow keeps its last 2,048 bytes across packets, together with a
valid length V of 0 to 2,048 bytes. At output position p (0 for the packet's
first byte), a match of offset d reads position p - d, which must not lie
before -V. The bytes of a copy may overlap the bytes it produces (d smaller
than the length).

2.3 Errors
----------

A packet ends early on the first error in its stream, as listed below. The
bytes produced before the error leave on the egress, and the error code stands
in egress_tuser[7:5] of the last beat.

=====  ===========  ================================================================
Code   Name         Cause and output
=====  ===========  ================================================================
0      none         the end marker was reached
1      truncated    the packet's bits end before an end marker. Every complete
                    literal and every complete length field of a match give their
                    bytes. A token that the data ends inside gives nothing.
                    Code 2, found at the header of a match, wins over code 3,
                    and over code 1 when the data ends inside the match's
                    first length field.
2      offset       a match reads before -V, or a long match has offset 0. The match
                    gives no byte.
3      overlong     the output would exceed 16,384 bytes. The first 16,384 bytes
                    leave, and the byte after them ends the packet.
4      abort        a core reset cut the packet at the egress (section 5.2)
5      command      a control packet with an unknown opcode, or with no bytes
=====  ===========  ================================================================

After a packet with an error the flow's valid length is 0, so any later copy
that reaches before that flow's next packet start fails with code 2. Other
flows are not affected.

2.4 Control packets
-------------------

ingress_tuser[4] = 1 marks a control packet. Byte 0 is the opcode and the
other bytes are ignored. Every control packet returns one status packet on the
egress, in arrival order, as listed below.

=======  ==============  ===============================================================
Opcode   Name            Action
=======  ==============  ===============================================================
0x01     flow reset      sets the valid length of flow ingress_tuser[3:0] to 0, after
                         every earlier packet of that flow and before any later one
0x02     status          reports the counters
0x03     status, clear   reports the counters and then clears them
other    .               reports the counters with error code 5
=======  ==============  ===============================================================

The status packet is one beat with egress_tkeep = 0xFF, egress_tlast = 1 and
egress_tuser[4] = 1. Its fields are listed below. The counters are 16 bits
wide and wrap. They count the packets written whole into the egress FIFO
before this status packet, and this status packet is counted after it is
reported, except after opcode 0x03, which leaves all three counters at 0.

=========  =====================================================
Bits       Field
=========  =====================================================
7:0        opcode as received (0 for a control packet with no bytes)
11:8       flow of the control packet
15:12      0
31:16      data packets with error code 0
47:32      data packets with an error code other than 0
63:48      status packets
=========  =====================================================

3. Egress
=========

Every ingress packet gives exactly one egress packet, and the egress order is
the ingress order. Bytes leave in order, 8 to a beat, byte 0 on bits 7:0. Only
the last beat may carry fewer than 8 bytes, whose other bytes are 0, and a
packet that produced no byte
leaves as one beat with egress_tkeep = 0 and egress_tlast = 1. egress_tuser[3:0]
is the packet's flow on every beat, egress_tuser[4] is 1 on status packets,
and egress_tuser[7:5] is the error code on the last beat and 0 on the others.

egress_tvalid is low while rst_egress_n is asserted. A beat stays presented,
unchanged, until egress_tready takes it. After rst_egress_n is released the
egress can present a beat in the first cycle and accepts egress_tready in it.

4. Requests that meet
=====================

The cases in which two requests meet on one address or resource are listed
below with their outcome.

======================================  ==================================================
Case                                    Outcome
======================================  ==================================================
packets of one flow                     A packet whose flow has a packet between dispatch
                                        and commit goes to the engine that holds the
                                        flow's latest packet, and the ingress stalls while
                                        that engine has no free slot. The packet starts
                                        only after the commit of the flow's previous packet
                                        has been performed, so it reads that packet's
                                        bytes. The flows run in any order between engines.
flow reset and a packet of its flow     Held as a data packet of the flow: it acts after
                                        the earlier packets and before the later ones.
history bank, fetches of two engines    Round robin. The order is free and shows only
                                        as latency.
history, fetches of one engine          In request order, one grant at most every two
                                        cycles, so 8 bytes every two cycles.
history bank, fetch and write           The fetch wins. A write that has waited 8 cycles
                                        is granted next. A fetch never needs a byte that
                                        a pending write of the same flow replaces.
history write and commit                The commit follows every write of its packet and
                                        is returned only after the last one is performed.
reorder bank, engine write and drain    Never on one address, because reorder space is
                                        returned only after the drain has captured the word.
window, port A and port B               Never on one address in one cycle.
egress FIFO, write and read             Gray pointers, full and empty by comparison.
commit return and go in one cycle       The flow table takes the commit first.
======================================  ==================================================

5. Resets
=========

5.1 Length
----------

Each reset must be held low for at least 4 cycles of clk_core (34.04 ns), the
slower of the two clocks. The figure is derived in the specification. Each
clock may run at any frequency up to its target, and each reset is then held
for at least 4 cycles of the slower clock. Both resets may be asserted at any
time, alone or together, in any order.

5.2 Core reset alone
--------------------

rst_core_n clears the dispatcher, the flow tables, the engines, the history
crossbar, the reorder state, the drain and the write side of the egress FIFO.
Every flow's head and valid length become 0, and the three status counters
are cleared. The reset reaches clk_egress
through a synchronizer, so beats may still be presented for up to 4 clk_egress
edges after rst_core_n falls. A beat that is presented then stays until it is
taken. Then, if a packet was open (the last beat
taken had no TLAST), one abort beat follows with egress_tkeep = 0,
egress_tlast = 1, egress_tdata = 0, the open packet's flow and error code 4.
Every other beat
in the FIFO is discarded, and egress_tvalid stays low until the core reset has
been released. ingress_tready rises again once every engine is out of reset.

5.3 Egress reset alone
----------------------

rst_egress_n clears the egress register slice and the read side of the egress
FIFO, and egress_tvalid falls at once. Every beat in the FIFO is lost. When
the reset reaches the clk_core side, the drain stops writing and drops the
rest of a packet whose last written beat had no TLAST, and it starts again
with the next packet in order once the reset has been released. The
core logic runs on, and the histories are kept. An egress reset leaves no
packet open, so a core reset that follows sends no abort beat for the packet
that it cut.

6. Engine ports (dcmp_engine)
=============================

6.1 Port list
-------------

The engine is a hardened partition placed four times. Every port is driven by
a flip-flop or captured by one before any logic. Each channel is paced by
credits that the sender holds, and each credit stands for one entry of the
receiver's buffer. The ports are listed below.

================  =====  =====  ==========================================================
Port              Dir    Width  Function
================  =====  =====  ==========================================================
clk_core          in     1      core clock
rst_core_n        in     1      asynchronous reset, synchronized again inside
scan_en           in     1      scan shift enable
scan_mode         in     1      test mode
scan_in           in     2      scan chain inputs
scan_out          out    2      scan chain outputs
disp_online       out    1      the engine is out of reset
disp_valid        in     1      a packet word for the input FIFO
disp_data         in     32     four compressed bytes, byte 0 on bits 7:0
disp_last         in     1      last word of a packet
disp_bytes        in     3      bytes of the last word, 0 to 4, ignored on other words
disp_credit       out    1      one input FIFO word freed (256 credits)
disp_go_valid     in     1      the engine's oldest packet not yet started may start
disp_go_flow      in     4      its flow
disp_go_control   in     1      it is a control packet
disp_go_head      in     11     ring slot of the flow's next byte
disp_go_length    in     12     the flow's valid length, 0 to 2,048
hreq_valid        out    1      history fetch request (8 credits)
hreq_flow         out    4      flow
hreq_row          out    8      row of the flow's ring, 8 bytes a row
hrsp_valid        in     1      fetch response, in request order
hrsp_data         in     64     the row, ring slot row*8 + k on bits 8k+7:8k
hwr_valid         out    1      history write or commit (8 credits)
hwr_commit        out    1      1 for a commit, 0 for a write
hwr_flow          out    4      flow
hwr_row           out    8      row of the flow's ring (write)
hwr_data          out    64     bytes (write), ring slot row*8 + k on bits 8k+7:8k
hwr_mask          out    8      byte enables (write), bit k for slot row*8 + k
hwr_bytes         out    15     bytes that the packet produced (commit)
hwr_error         out    3      error code, or 6 for a flow reset (commit)
hwr_credit        in     1      one write or commit taken by the bank arbiter
rob_valid         out    1      an output word for the reorder banks (8 credits)
rob_data          out    32     four output bytes, byte 0 on bits 7:0
rob_last          out    1      last word of the packet
rob_bytes         out    3      valid bytes of the word, 4 except on the last word, which holds 1 to 4, or 0 in a packet with no bytes
rob_error         out    3      error code (with rob_last)
rob_credit        in     1      one word written into the reorder banks
================  =====  =====  ==========================================================

The sender starts with the credit counts given in
parentheses after reset and may send while it holds a credit.

6.2 Dispatch
------------

The dispatcher writes each packet into the engine's input FIFO as 32-bit
words, the low half of each beat first. A packet always ends with a word that
has disp_last, whose disp_bytes may be 0. The engine holds at most two
packets, the one it runs and one waiting. For each packet it receives, in the
same order, one disp_go pulse that carries the flow's history state. The go
can arrive before, during or after the packet's words. The engine starts the
packet once it has the go and has finished the packet before it.

6.3 Packet run
--------------

At the start of a data packet the engine fetches the flow's last 32 history
bytes (ring slots head-32 to head-1) into its near-history file and marks
those beyond the valid length invalid. It writes every completed 8-byte group
of its output, at ring slots head+p, as one masked write, and the last partial
group after the end. It then sends a commit with the packet's byte count and
error code. Every packet ends with exactly one commit, control packets
included. For a flow reset the commit carries code 6 and 0 bytes, and for
any other control packet code 0 and 0 bytes, which leaves the flow's head and
valid length as they are.

The output word stream on rob\_ carries the packet's bytes and ends with a word
that has rob_last. A packet with no bytes is one word with rob_bytes = 0. A
control packet sends one word that holds its first four bytes, with
rob_bytes = 4 and error code 5 for an unknown opcode or a packet with no
bytes, else 0.

A fetch that meets no contention is answered on hrsp\_ five cycles after it
appears on hreq\_, so it is held in the engine's input register in the sixth.
With the engine's request register this is the seven-stage history fetch of
the specification. Responses come in request order and are never stalled, so
the engine must take one in any cycle. The top grants an engine's fetches at
most once every two cycles, and likewise its writes and commits, so a run of
back-to-back requests is answered or credited at one every two cycles, on
the near strip and the far strip alike.

6.4 Top side
------------

The flow table holds each flow's head, valid length and two 3-bit ticket
counters. A packet takes the flow's next ticket at dispatch and gets its go
when the flow's commit count equals its ticket. A commit sets
head = (head + bytes) mod 2048 and the valid length to
min(V + bytes, 2048), or to 0 for an error or a flow reset. The head
advances by the committed bytes in every case.

Flow f keeps its ring in history bank f[2:0], rows 256 f[3] to 256 f[3] + 255.

Word n of engine e's output goes to reorder bank n mod 4 at row
128 e + (n div 4) mod 128. In cycle t, engine e writes only bank (t + e)
mod 4. The drain reads two consecutive words of the packet at the head of the
arrival order each cycle and writes one beat into the 16-entry egress FIFO.
