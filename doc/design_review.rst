=============================
Kohat-DCMP Design Review
=============================

1. Findings
===========

The plan was reviewed against the requirements before the RTL was written, by
working concrete cases through it. A second review of the plan added three
cases (rows 12 to 14). Rows 22 to 27 were found later by working cases
through the RTL and flow after their first layout, and the repairs were laid
out again. Each row below gives the failing case, its severity, the
fix that the specification now carries and the test or run that covers it.
Test names are testbench runs (``+test=NAME`` of tb/dcmp_tb.sv), assertions in
the RTL or sign-off checks. Severity is high where the design would fail a
requirement or not work, and medium where a requirement or budget was at risk.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A packet of flow 3 runs on an engine that last ran flow 9 and opens
       with a match of offset 3. The near-history file still holds flow 9's
       bytes.
     - high
     - The near-history file is loaded with the flow's last 32 bytes at every
       packet start, bytes past the valid length marked invalid. Copies of
       offset 32 or less read the file. Past-start copies of larger offset
       continue into window bytes at least 33 bytes old.
     - ``+test=history`` (offsets 1, 3, 6, 32, 33 to 40 at p = 0 and
       p < offset); assertion that no window read hits an unwritten address
   * - 2
     - Metal5 and TopMetal2 are both horizontal, so the top's banks and
       cells cannot be joined to TopMetal2.
     - high
     - Vertical TopMetal1 straps at the top outside the engines and the
       keep-out, joined to TopMetal2, to the Metal5 bank straps and to the
       Metal1 followpins.
     - CI placement run (unconnected-supply check); sign-off grid and ir
       (engine passed in engine-route-4; the top's grid passed in
       top-route-4, its VSS drop of 2.51% came from a rail beside the
       engines with no via, whose row is cut from top-route-5 on; the top's
       grid and ir passed in top-route-5, VSS 0.092%, VDD 0.076%)
   * - 3
     - The history crossbar needs about 760 wires across each channel's
       middle cut, against 625 to 714 horizontal tracks in 150 um.
     - high
     - Channels of about 320 um, top about 4,240 x 2,650 um, recomputed from
       the first synthesis.
     - first top global route and its congestion map (run top-route-1:
       the overflow lies at the engines' port edges, not at the channels'
       middle cut); top-route-3, top-route-4 and top-route-5 route with no
       overflow, 41% of Metal3's tracks used in top-route-4; on the
       present RTL (top-route-16) about 1,170 nets cross the south
       channel's middle and global routing detoured a few hundred long
       nets round the channels' middles, so top-route-17 raises the
       channels to 404.46 um and 394.56 um and widens the west column to
       559.68 um
   * - 4
     - rst_egress_n falls just before a clk_core edge during a FIFO write.
       The write pointer and full flag change inside the drain's setup
       window.
     - high
     - A reset reaches the other domain only as a copy asserted and released
       synchronously there. FIFO storage has no reset. The egress slice is
       reset only by rst_egress_n.
     - ``+test=reset_sweep``; sign-off crossings
   * - 5
     - A packet ends without its end marker after 1,000 bytes. Committing or
       not committing both give silent wrong output or a flow held forever.
     - high
     - Every packet ends with a commit carrying its error code. An error
       commit sets the flow's valid length to zero.
     - ``+test=errors``
   * - 6
     - At a ratio of 1.5 a feed that serves only idle engines leaves an
       engine idle behind a short packet.
     - medium
     - Each engine holds one waiting packet. The next engine is chosen during
       the last beat. Budgets come from the reference model's workload.
     - ``+test=workload`` figure; ``+test=sameflow`` (long then short)
   * - 7
     - A held packet of flow 3 blocks the ingress for about 1,000 cycles
       while three engines idle.
     - medium
     - A packet whose flow is in flight goes to the waiting slot of the
       engine that holds the flow, and starts on the commit.
     - ``+test=sameflow``
   * - 8
     - An unaligned window copy reads two words in one cycle.
     - medium
     - Port A reads when the packer has no word to write. Reads are issued
       from the token queue ahead of the copy unit.
     - ``+test=workload`` figure; assertion that the window ports never meet
       on one address
   * - 9
     - SRAM address, data and mask hold times of 0.85 to 1.06 ns fail with
       balanced clocks at the slow corner.
     - medium
     - Every SRAM clock pin is clocked 0.8 to 1.0 ns ahead of its registers,
       with a clock slew under 0.2 ns, at both levels.
     - flow/common/sram_clock.tcl and scripts/clock_slew.tcl; run
       engine-route-1 (SRAM leads 0.795 to 0.864 ns, 175 hold buffers, sign-off
       hold +0.069 ns at both corners); the top's leads are 0.837 to
       0.955 ns with a slew of 0.038 ns at most by the tree hook's own
       report (top-route-4), and sign-off hold passed at every corner;
       measured with sign-off's parasitics on top-route-5 the top's leads
       are 0.825 to 1.127 ns, three history banks over 1.0 ns
       (scripts/clock_floorplan_report.tcl), and hold misses by 0.069 ns
       at the fast corner on four history-arbiter inputs; after the ECO
       stage (run top-eco-2) sign-off hold passes at every corner
       (+0.063 ns at the fast corner), and the leads of history banks 0,
       4 and 5 are still 1.063, 1.134 and 1.006 ns; the ECO stage's lead
       trim (run top-eco-3) brings every macro's lead over all its
       registers to 0.801 to 0.932 ns (top-eco-4), but
       scripts/clock_slew.tcl, which takes each SRAM port's own registers,
       reads five ports at 0.754 to 0.783 ns at the slow corner; with the
       trim per port and trunk pad buffers taken out (run top-eco-6b) it
       reads 0.805 to 1.008 ns, one port over 1.0 ns (reorder bank 0 port
       B), and sign-off hold passes at every corner (+0.064 ns at the
       fast corner); the patch stage's buffer on that port's clock pin
       (run top-patch-3) brings it to 0.902 ns, every port to 0.805 to
       0.988 ns with a clock slew of 0.076 ns at most, and sign-off hold
       still passes (+0.064 ns at the fast corner); read with the flow's
       standard-cell Liberty, as sign-off reads it, the ports lead by
       0.806 to 0.988 ns; the patch stage now picks such a pin itself
       from the last round, by scripts/clock_slew.tcl (run top-pick-1);
       on the layout that `make signoff` built at commit 2888d64 (run
       top-patch-4) the ports lead by 0.851 to 0.990 ns at the slow corner
       with a clock slew of 0.040 ns at most, and sign-off hold passes
       (+0.071 ns at the fast corner); the engine with size-4 port buffers
       (run engine-route-5) leads by 0.938 to 0.951 ns with a slew of
       0.048 ns, and sign-off hold passes (+0.041 ns at the fast corner);
       on the top that `make signoff` builds with each level's own layer
       RC (run top-route-11) reorder bank 1 leads by 1.006 to 1.007 ns,
       6 to 7 ps past the band, so scripts/clock_slew.tcl and
       scripts/clock_floorplan_report.tcl fail; every other port leads
       by 0.881 to 0.989 ns and sign-off hold passes (+0.075 ns at the
       fast corner); the patch picks that pin, but the top's patch pin
       list is empty by default, and a patch with it has not been run
   * - 10
     - An egress reset empties the FIFO in mid-packet and the tail leaves as
       a good packet.
     - medium
     - The drain drops the rest of a packet whose last written beat had no
       TLAST once the reset copy reaches clk_core.
     - ``+test=egress_reset``
   * - 11
     - A core reset with egress_tready low in mid-packet: one rule drops
       TVALID, the other holds it.
     - medium
     - The presented beat completes, one abort beat with TLAST follows, and
       egress_tvalid then stays low until the core reset is released.
     - ``+test=core_reset``
   * - 12
     - Engine A runs X1 with a packet of flow Y waiting. X2 and X3 go to the
       free slots of engines B and C, and X1's commit releases both, so they
       write the same ring slots.
     - high
     - Each packet takes a per-flow ticket at dispatch and starts only when
       the flow's commit count equals it, so X3 waits for X2's commit. A
       packet whose flow is in flight may take only the slot of the engine
       that holds the flow's latest packet, and the ingress otherwise
       stalls.
     - protocol models; ``+test=sameflow``
   * - 13
     - A core reset clears the write pointer asynchronously, so several Gray
       bits change at once. If the egress side sees the pointer before its
       reset copy, it reads a stale entry as a good packet.
     - high
     - The write pointer passes four synchronizer stages into clk_egress and
       the reset copy two. Reads are blocked from the copy's assertion until
       both pointers are seen cleared. The egress reset is handled the same
       way on the core side.
     - ``+test=reset_sweep``; sign-off crossings
   * - 14
     - Flows arrive as 0, 1, 2, 3, 0, 0. The third flow-0 packet must wait
       for engine 0's slot and stalls the only ingress while three engines
       idle.
     - medium
     - The dispatch rule was modelled cycle by cycle on the workload.
       Holding a same-flow packet in another engine's slot blocks that engine,
       which gave 6,266 bytes per 1,000 cycles against 7,267 with the packet
       kept on its flow's engine. Both rules finish this case at the same
       time, because the flow's packets run in turn. The flow's engine is
       kept, and the ingress stall that it causes is accepted.
     - cycle model of the dispatch rule (model/throughput.py);
       ``+test=sameflow``
   * - 15
     - Engines leave reset two cycles after the top.
     - low
     - ingress_tready waits for every engine's disp_online.
     - ``+test=core_reset`` (access in the first cycle after reset); every
       run from random start states on the final netlists (sign-off's
       gatesim). The bench starts assertions six clk_core periods into the
       power-on reset (commit 2c550fe): from some random start states an
       engine's reset synchronizer starts released behind the top's, which
       starts asserted, and its flip-flop model, reset on the falling edge
       only, is cleared by the first clk_core edge; top-eco-4's netlist
       failed every test from seed 2 before that change and passes all
       after it
   * - 16
     - A flow reset could race an in-flight commit.
     - low
     - The flow reset is held like a data packet of its flow.
     - ``+test=control``
   * - 17
     - A packet with no output bytes has no beat to carry TLAST.
     - low
     - It leaves as one beat with TKEEP zero.
     - ``+test=edges``
   * - 18
     - Bits after the end marker could be parsed as the next packet.
     - low
     - A boundary queue stores each packet's last word and byte count.
     - ``+test=edges``
   * - 19
     - Reorder space returned before the drain captured a word could collide
       on one address.
     - low
     - Space is returned after capture.
     - assertion on the reorder bank ports
   * - 20
     - An engine's own writes could delay its fetches on a single-port bank.
     - low
     - Fetches win, and a write waits at most eight cycles.
     - assertion on the write wait in the bank arbiter
   * - 21
     - The top grows by 15 to 20% in repair, more with long nets.
     - low
     - 25% growth planned. ingress_tready is driven by a flip-flop in the
       west column.
     - top placement run
   * - 22
     - A match with a bad offset whose first length field the data cuts (15
       literals and a short header of offset 16 at V = 0, and nothing after)
       ended with code 1, because truncation took precedence over the
       offset check.
     - medium
     - The offset is checked once the header is complete, and code 2 wins
       over code 1 (interface section 2.3).
     - ``+test=errors`` (every cut of the length field's first part, short
       and long form, long offset 0, good offsets that keep code 1, at the
       output limit too); model/test_model.py
   * - 23
     - A long copy moved 3.1 bytes per cycle, and 2.7 on a far-strip flow:
       4 reservations against a five-cycle return, one copy per length
       nibble, and a far-strip write credited one cycle late.
     - high
     - 8 reorder-word reservations, nibble tokens that continue the copy in
       progress, and a second far write register (specification sections
       3.2 and 5).
     - copy-rate phase of ``+test=history`` (12,000-byte copy on every flow,
       3,143 cycles at most)
   * - 24
     - With every engine busy, a packet went to the next engine in turn,
       whose input FIFO was full, while two engines then stood idle.
     - medium
     - The engine with a free waiting slot and the fewest input words is
       chosen (specification section 4.2).
     - engine-choice phase of ``+test=sameflow`` (Y leaves within 75 cycles
       of P3)
   * - 25
     - The top's floorplan rules file was misread, so the check of its pin
       sides and supply-pin layer could not run.
     - medium
     - Each port-side table names its edge, and the checker names every
       missing or misplaced key.
     - scripts/check_floorplan.py on the placed top
   * - 26
     - The engine's timing views were written with no wire parasitics: the
       extraction was never read back, so the top was timed and its tree
       balanced on pin loads alone.
     - high
     - Each corner's view, written in a session of its own, reads that
       corner's extraction scaled as sign-off scales it.
     - the abstract stage's check for unannotated drivers; flat timing
       (scripts/flat_timing.tcl)
   * - 27
     - A long copy from the flow's history moved about 2.6 bytes per cycle:
       each length nibble, and each following match of the same offset,
       fetched the history row that it shared with the token before it and
       began a copy of its own.
     - high
     - The parser marks a history token that a token of the same offset
       follows, the copy unit keeps its last row for that token, whose
       fetch starts at the next row, and the copy continues across tokens
       in its history part too (specification section 5).
     - history copy-rate phase of ``+test=history`` (a copy of 2,000 at
       offset 2,047 and 100 copies of 16 at offset 1,900 on every flow,
       553 cycles at most)
