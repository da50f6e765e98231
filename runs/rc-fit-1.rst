===========
rc-fit-1
===========

1. Run
======

The layer-RC correlation of requirement 5, run again on the two signed-off
layouts to find why it misses, with ``scripts/rc_correlation.py --fit``
(4 threads for the top, 3 for the engine):

- engine-route-4 (the engine's routed database and sign-off's slow-corner
  extraction), with the table of the time, flow/common/layer_rc.tsv, which
  was fitted on engine-route-1;
- top-patch-4, with the same table, and then with a table fitted on
  top-patch-4 itself (``--layer-rc``).

Single paths were then timed stage by stage in scratch sessions under
sign-off's extraction, the placement estimate and a fresh global route.

2. Results
==========

The table below gives the mean absolute path-delay error and the number of
paths off by more than 10%, over the worst 2,000 setup paths of each level,
at placement and at global route.

==============  ======================  ===============  ===============
Level           Table                   Placement        Global route
==============  ======================  ===============  ===============
engine-route-4  engine-route-1's        2.34%, 16        2.09%, 17
engine-route-4  refit on itself         not timed        not timed
top-patch-4     engine-route-1's        5.87%, 262       3.95%, 21
top-patch-4     refit on itself         2.84%, 19        3.03%, 28
==============  ======================  ===============  ===============

The top's fit is in sample: the table was fitted on the layout it was
judged on.

3. Causes
=========

The engine's refit on engine-route-4 is within 4% of the old table on
Metal2 and Metal3 and in the placement rows, and 8 to 9% higher in
capacitance on Metal4 and Metal5, which carry a fifth of the engine's wire.
The engine's misses do not come from the table.
Of its 25 paths over 10% at either estimate, 20 are port paths through the
size-1 buffers that port buffering inserts. Such a buffer drives up to
0.2 pF (hreq_valid, slew 1.27 ns), so the path's delay follows the wire load
almost in proportion. On hreq_valid the placement estimate gives 0.147 pF
where sign-off's extraction has 0.202 pF, and the buffer's delay falls from
0.997 to 0.778 ns (-17% on the path). The other 5 are parser paths of 5 ns
whose size-1 gates see 20 to 45% less wire capacitance in the global route
than after detailed routing.

The top's table comes out different from the engine's: 0.224 fF per
micrometre of Steiner length for signal nets, against 0.195, and 0.226
fF/um on Metal5, against 0.176. The top's channels fill Metal5, where the
engine uses it sparsely, and its nets detour round the macros. With its own
table, 24 of the top's 28 paths over 10% at global route start at
egress_tready, all estimated long (+7 to +14%). Their long wires run on
Metal5 near the east edge, alone: net _00848_ has 231 um of Metal5 and 88
um of Metal3 and 42 fF extracted, where the table gives 75 fF. A single
value per layer can only give the mean of dense and sparse neighbourhoods.

4. Changes
==========

- Each level has its own table (commit 7fad680): flow/dcmp_engine/layer_rc.tsv
  keeps the engine's values, and flow/dcmp_top/layer_rc.tsv holds the fit on
  top-patch-4. A level's config names its generated commands in
  LAYER_RC_TCL, so a table change reruns only its own level.
- The engine's port buffers are of size 4 (commit b1f8afd).

These are the second and third attempts at the target, after the
engine-route-1 table on both levels. The top's
remaining misses come from wire neighbourhoods that a layer table cannot
tell apart, so the target stays in signoff/pending with these figures until
a build with both changes has been judged.

5. Not run
==========

The engine's refit was not timed on its own and was not taken, because
the engine's misses lie on port paths. Neither change has been judged on a layout built with it: that needs
the whole build from an empty folder.
