============
top-pick-1
============

1. Run
======

Trials of the patch stage with its nets and pins picked from the last
round (ECO_PATCH_NETS = ECO_PATCH_PINS = auto, flow/common/eco_patch_pick.tcl,
commit 99dadee), run with ``flow-eco-patch`` of
flow/common/environment.mk from a snapshot of flow/common, on 4 threads:

- top-pick-1: on top-eco-6b (eco/round6b), the input of top-patch-3;
- top-pick-2: on top-patch-3 itself, the top's signed-off result.

Until now the patch's lists were named by hand in flow/flow.mk, from
sign-off's electrical report and the project's clock check on top-eco-6b.
A build from an empty folder has other rounds, whose slew misses and SRAM
leads are not those, so `make signoff` could not run its patch as
written.

2. The pick
===========

The pick session extracts the round's routed database and scales the
capacitance for each corner as sign-off does (eco_extract, now in
eco_wires.tcl with eco_violators, both moved from eco.tcl unchanged). It
takes every signal net with a pin over its slew or capacitance limit;
clock nets and nets with a port are left out and named in the log. For
the SRAM clocks it runs scripts/clock_slew.tcl at the slow corner in both
modes on the scaled slow extraction, and takes each clock pin that leads
its registers by more than ECO_PATCH_LEAD_MAX (1.0 ns, the specification's
bound). A first version estimated the leads in the session itself, with
both corners loaded, as the rounds' SRAM trim does; it read reorder bank 0
port B under 1.0 ns and did not pick it. A session with both corners
cannot give the slow corner's early arrivals, so the pick now asks the
check that judges the result.

3. Results
==========

top-pick-1, on top-eco-6b (pick, patch and held routing: 11 minutes):

::

  [INFO FLW-0982] ECO patch pick: net hrsp_data[226], pin engine_diode_1420/A over its limit.
  [INFO FLW-0982] ECO patch pick: net hrsp_data[82], pin engine_diode_627/A over its limit.
  [INFO FLW-0982] ECO patch pick: pin u_reorder.g_bank[0].u_bank.u_macro/B_CLK leads by 1.009 ns in func mode.
  [INFO FLW-0981] ECO patch pick: 2 nets and 1 SRAM clock pins.
  [INFO FLW-0976] ECO patch puts in 3 buffers; 6 nets lose their wires: ...
  ECO held route: 6 nets routed and written (158 s)

These are the two nets and the pin of top-patch-3, and the buffers stand
where top-patch-3's stand; the two nets come in the other order, so the
two size-8 buffers have each other's names. The result was not finished
to GDS or signed off.

top-pick-2, on top-patch-3:

::

  [INFO FLW-0981] ECO patch pick: 0 nets and 0 SRAM clock pins.
  [INFO FLW-0986] ECO patch: nothing to patch; the last round stays the result.

The highest SRAM lead there is 0.988 ns (reorder bank 3 port A). With
nothing picked, flow.mk leaves eco/results on the last round.

The top's ECO_PATCH_NETS and ECO_PATCH_PINS are now auto.

A trial round of the ECO stage (``ECO_ROUTE=none``) of the same commit on
top-eco-6b, with eco_extract and eco_violators now in eco_wires.tcl, reads
as the stage of commit 3dfb3f1 did on the same input:

::

  [INFO FLW-0945] ECO before slow: setup 0.094 ns, hold 0.078 ns
  [INFO FLW-0938] ECO upsizes 25 drivers for slew and capacitance; 147 pins still over 0.6 ns.
  [INFO FLW-0937] ECO buffers 54 nets that still miss the slew limit beside their drivers.
  [INFO FLW-0945] ECO planned slow: setup 0.424 ns, hold 0.095 ns
