==============
engine-eco-3
==============

1. Run
======

A trial round of the present ECO stage (``ECO_ROUTE=none``, eco.tcl of
commit 175e7bf with the settings of flow/flow.mk) on the engine's
signed-off finish stage (engine-route-4), in a scratch folder outside the
build, on 4 threads, 2 minutes. A trial reports what the round would do
and writes no database.

2. Results
==========

::

  [INFO FLW-0945] ECO before slow: setup 0.178 ns, hold 0.238 ns
  [INFO FLW-0945] ECO before fast: setup 2.208 ns, hold 0.045 ns
  [INFO FLW-0946] ECO before: 0 clock pins over 0.15 ns.
  [INFO FLW-0951] ECO repeats 0 nets over 1800 um with 0 repeaters; ...
  [INFO FLW-0952] ECO delays 0 clock leaves with 0 buffers.
  [INFO FLW-0955] ECO moves 0 SRAM clocks, adding 0 buffers and removing 0.
  [INFO FLW-0938] ECO upsizes 308 drivers for slew and capacitance; 1106 pins still over 0.6 ns.
  [INFO FLW-0937] ECO buffers 199 nets that still miss the slew limit beside their drivers.
  [INFO FLW-0945] ECO planned slow: setup 0.557 ns, hold 0.301 ns
  [INFO FLW-0945] ECO planned fast: setup 2.326 ns, hold 0.082 ns

The stage finds nothing that sign-off asks for on the engine: no long
wire, no clock leaf, no SRAM clock to move. Its only work would be the
slew repair, which holds pins 20% under the constraints' 0.75 ns limit
(0.6 ns), as the top's rounds need because they route every net again.
The engine's sign-off passes its slew limit as it stands. So the engine
stays signed off from its finish stage, and `make signoff` takes it there;
the ECO stage is the top's.

The session's figures differ from the engine's sign-off (+0.218 ns setup
slow, +2.942 ns setup and +0.039 ns hold fast). For the top the stage
matched sign-off to the picosecond. The difference was not traced; the
engine's port budgets, which count from the mean clock arrival computed
in a session with both corners loaded, are a likely part of it.
