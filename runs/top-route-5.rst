=============
top-route-5
=============

1. Run
======

The top (RTL of commit d4f7fc7, flow of commit eb5cce8) was rebuilt from
its floorplan with ``make route-dcmp_top``, with the fixes that the
sign-off run of top-route-4 called for: one more row cut beside the engine
rows, synchronizer stages other than the last kept out of the chains, the
root buffers of gated branches split to a fanout of 8, and slew and
capacitance repaired with 30% and 20% margins. The floorplan stage ran with
the first two. Global placement was then stopped once its hook had saved
its result, and the placement stage was resumed from there with the
margins, which global placement does not read, as in top-route-4. The same
engine views were used. No sign-off run was made on this database.

2. Results
==========

::

  [INFO FLW-0951] Led 914 nets round the cluster, 430 west and 484 east.
  [INFO RSZ-0038] Inserted 14344 buffers in 2356 nets.
  [INFO FLW-0952] Split the loads of 12 clock buffers over a fanout of 8.
  [INFO FLW-0948] Clock balance: 324 pad buffers in 3 rounds, target 3.630 ns.
  [INFO RSZ-0032] Inserted 292 hold buffers.
  Total          4326710       1431583           33.09%             0 /  0 /  0

Every Metal1 rail across the engine columns has 85 (VSS) or 90 (VDD) vias
over u_engine0's width in the new floorplan, where the two rails beside the
engine rows had none in top-route-4. The table compares the flow's figures.

=================================  ==================  ==================
Figure                             top-route-4         top-route-5
=================================  ==================  ==================
placed clk_core WNS, TNS           -1.90, -589 ns      -2.60, -206 ns
placement repair buffers           8,615               14,344
setup after the tree's repair      -0.051 ns           -0.246 ns
hold buffers after the tree        364                 292
SRAM clock leads (hook)            0.837 to 0.955 ns   0.820 to 0.957 ns
global-route overflow              0                   0
global-route report WNS, TNS       -0.35, -22.47 ns    -0.21, -0.52 ns
slew misses at global route        91                  28
detailed-routing violations        0                   0
=================================  ==================  ==================

Detailed routing took 91 minutes on 14 threads, beside the sign-off run of
top-route-4, and ended with no violation. The final stage (fill, the flow's
report, GDS) ran at the start of the next session from the routed database
(``make finish-dcmp_top``, 19 minutes); its report gives setup -0.20 ns
(TNS -10.37 ns) and hold -0.11 ns in the flow's own multi-corner session.

3. Sign-off
===========

``signoff run signoff/dcmp_top.toml -j 8 --record`` on commit 1fc5d9b, which
runs the kit's main DRC rules only, as a release of over 10,000 cells does
(``[decks] extra_rules = false``; two extra-rule parts had run 2 h 45 min
without ending on top-route-4). The verdict line and the failed checks:

::

  FAIL  crossings    6 of 7 items passed, 138 s
        fail pending/*: nothing fails under the pending row dcmp_top:crossings: remove the row
  OPEN  electrical   12 of 19 items passed, 737 s
        fail slew/func/slow_1p08V_125C: 96 pins over; worst _35554_/A2 2.027 ns (at most 0.75)
        fail slew/func/typ_1p20V_25C: 20 pins over; ...
        fail slew/func/fast_1p32V_m40C: 5 pins over; ...
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[4]
  OPEN  slack        36 of 39 items passed, 755 s
        fail setup/func/slow_1p08V_125C: -0.66938 ns (at least 0), u_dispatch.pending[1]$_DFFE_PN0P_/Q
             to u_dispatch.taken_bytes[2]$_DFF_PN0_/D; 490 of 23663 endpoints miss, by 129.3 ns in all
        fail hold/func/fast_1p32V_m40C: -0.068503 ns (at least 0),
             u_history.g_engine[3].g_head[1].write_register[39]$_DFF_P_/Q to
             u_history.g_bank[4].u_arbiter.request_data[39]$_DFF_P_/D; 4 of 23645 endpoints miss
  FAIL  ir           2 of 3 items passed, 934 s
        fail pending/*: nothing fails under the pending row dcmp_top:ir: remove the row
  FAIL  clocks       14 of 16 items passed, 1043 s
        fail slew/func/typ_1p20V_25C: 410.85 ps (at most 150),
             u_history.g_bank[4].u_arbiter.request_data[39]$_DFF_P_/CLK; 12 of 10820 pins over
  ERROR lvs          12 of 13 items passed, 1730 s
        error inside/dcmp_engine: nothing shows that this macro is clean: give its SPICE as netlist,
              or give its gds and sign that off first
  PASS  drc          3 of 3 items passed, 3923 s
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
        note: density was not checked
  FAIL  levels       0 of 1 items passed, 0 s
        fail dcmp_engine: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL dcmp_top (not signed off): 23 passed; failed: crossings, ir, lvs, clocks, levels;
          open: slack, electrical

Every other check passed: routing, antenna, gatesim, power (87.3 mW),
placement, grid, parasitics, corners, mutants, rtl, constrained,
exceptions, sdc, macros and goals. The DRC of the main rules ended in 65
minutes with no marker.

4. Diagnosis
============

a. Crossings and IR drop pass: the chain ends and crossing entries of
   commit 69e9355 and the cut row of the same commit cured them. Their
   pending rows go.

b. LVS and levels failed because the engine's own sign-off folder held no
   finished report: the engine's last run of the previous session had been
   stopped with the session. The engine's sign-off was run again on commit
   6a18aa9 (SIGNOFF PASS, 28 checks), and ``--only lvs,levels`` on this
   database then decides the two (section 6).

c. Setup: the dispatcher's commit path still misses. The pick of the four
   pending registers (two in the north channel, two in the south) drives
   the 15-bit taken_bytes mux, whose bits stand in both channels and east
   of the cluster; the worst path runs from the north channel through 13
   repair buffers of size 2, round the east side and into the south
   channel (2.6 ns of buffers, 0.81 ns on one corner buffer).

d. Hold and clock slew: one gated clock of the south strip (the data clock
   of u_history.g_bank[4]'s arbiter) has leaf buffers that the tree builder
   left at x = 1,365 um for registers at x = 2,550 to 2,830 um. The 1.5 mm
   wire gives 411 ps of slew at the typical corner, and the late clock the
   hold miss of 68 ps. 66 clock nets of the tree have a load over 300 um
   from their driver, 24 over 500 um.

e. Slew: 96 pins at the slow corner, on long nets into corner buffers,
   antenna diodes and engine inputs; the margin of 30% was not enough.

f. The port buffer: the chains are stitched after placement, so a scan
   input whose first flip-flop stands near its pin got no buffer.

5. Own checks
=============

On this database with sign-off's extracted parasitics: scan shift PASS
(11 chains, 5,596 shift cycles), TopMetal2 spacing PASS (108 lines);
stage margins FAIL (one endpoint passes at the tree's stage with its 0.85 ns
margin and fails at sign-off); clock report FAIL (history banks 0, 4 and 5
lead their registers by 1.065, 1.127 and 1.024 ns, against 0.8 to 1.0 ns;
every other SRAM, the channels of 39.84 and 37.80 um and the keep-out
pass); clock slew PASS at the typical and fast corners and FAIL at the slow
corner in both modes on four SRAM clock pins outside the lead.

A weakness of the own clock slew check shows here: it holds clock pins to
a limit only where the SDC sets ``set_max_transition -clock_path``, and the
constraints set none, so it judged only the SRAM clock pins and passed the
typical corner where sign-off's clocks check read 411 ps against its 150 ps.

The layer-RC correlation (scripts/rc_correlation.py) ran on this database
with sign-off's slow-corner parasitics. Its first attempt ran its own
global route of the top with the technology set-up's flat layer
adjustment of 0.3 and not the top's (Metal2 0.65, Metal4 and Metal5 0.15),
kept its overflow after 60 passes and was stopped after 2 h 40 min. With
the top's adjustments read from GRT_LAYER_ADJUSTMENTS (commit 54e019e) it
ended in 10 minutes:

::

  Paths: 2000 worst setup paths, data path delay at sign-off 1.493 to 8.292 ns
  Estimate             mean  mean abs    worst  over 10%  slack mean  slack worst
  placement          -7.19%     7.70%  -27.39%       709     +0.533      +2.023
  global_routing     -4.34%     5.01%  -20.64%       168     +0.291      +1.201
  FAIL  placement: mean path-delay error 7.70% is over 3.0%
  FAIL  global_routing: mean path-delay error 5.01% is over 3.0%
  rc_correlation: FAIL

The worst path at both stages is u_history.g_bank[5].u_arbiter.fetch_grant[0]
into u_engine0's head fetch gate (5.155 ns at sign-off, 3.743 and 4.091 ns
estimated). The table fitted on the engine underestimates the top's long
channel wires; the top needs its own fit, which was not made.
