=========================================
Top laid out again on the stream port fix
=========================================

The stream handshakes are now cleared from the reset synchronizer, and the
tile was laid out again under membrane budgets for a 60 to 140 ps macro clock
lead (run record ``sce_tile_budgets``). Both change the top's inputs, and the
build machine had been replaced with an empty build folder, so the top was
built from synthesis by ``make top-fix`` at 12 threads, commit 7ad6595.

Tree and global route
=====================

The tree aims each membrane macro 130 ps ahead of its tile's registers, and
read 121 to 139 ps on its placement estimate. Global route read the membrane
branches 14 to 68 ps late against the 100 ps target, and its balance padded
them (49 pads) to within 10 ps::

   [INFO FLW-0969] Clock branches (membrane) on global-route parasitics against their targets: -61, -55, -62, -44, -59, -52, -26, -62, -14, -57, -34, -25, -58, -25, -68, -56 ps; 49 pads added.
   [INFO FLW-0970] Clock branches on global-route parasitics at the end: tiles and list macros 3, -5, 4, ... ps, membrane macros 4, -7, 1, 3, 6, -4, 6, 2, 2, 10, -3, 7, 6, 7, -3, -7 ps.

So every membrane lead lies at 93 to 107 ps after global route, inside the
tile's 60 to 140 ps. The first run, with the tree aiming at 100 ps, had
stopped here on FLW-0978 with one lead at 58 ps (run ``sce_top_grt_7``).

Route and final report
======================

Detailed route took 88 minutes to no violation (18.8 GB peak). The final
report, on the flow's extracted parasitics:

==============================  =========================  ==========================
Figure                          ``sce_top_route_5``        this run (``sce_top_route_6``)
==============================  =========================  ==========================
global route setup / hold       -92.8 / -134.6 ps          -29.6 / -49.8 ps
routed setup WNS at SS          -79.7 ps                   -32.4 ps
routed hold WNS at FF           -104.4 ps                  -43.9 ps (after recovery)
slew violations                 192                        89
own cells after recovery        RVT 89.8%                  RVT 93.7%, SLVT 0.6%
==============================  =========================  ==========================

The two runs differ in RTL, tile views and several flow changes, so the table
shows where the build stands, not what any one change gained.

ECO
===

The ECO stage (``eco.tcl``) then repaired on the final report's parasitics.
Its port branches landed near their goals::

   [INFO FLW-0984] Port branch output: 26 buffers from wire28815, 22.7 / 14.6 ps each; registers at +16.7 / +14.3 ps (SS / FF), before +36.0 / +34.5.
   worst slack max -10.4
   worst slack min 5.0

It legalized 4,103 new or resized cells and routed all 51,110 signal nets
again from their guides.

The ECO route ended with no violation, and the ECO variant's final report
read (run ``sce_top_eco_7``)::

   leakage recovery before: setup WNS -25.80, hold WNS -12.97, slew violations 60, capacitance violations 0
   leakage recovery after: 49330 cells: RVT 46390 (94.0%) LVT 2524 (5.1%) SLVT 416 (0.8%)

==============================  ===============================  ==========================
ECO database, final report      earlier RTL (``rebuild_3_top``)  this run (``sce_top_eco_7``)
==============================  ===============================  ==========================
setup WNS at SS                 -78.6 ps                         -25.8 ps
hold WNS at FF                  -23.3 ps                         -13.0 ps
slew violations                 158                              60
==============================  ===============================  ==========================

The picture at the head of the README is this database's routing image
(``make top-picture-routed``).

The four-state reset check (``s_axis_tready`` and ``m_axis_tvalid`` among
the outputs it reads) and the scan shift simulation through all 36 chains
pass on the ECO's netlist (``scripts/reset_x_check.sh`` and
``scripts/scan_shift.sh``, run by hand on ``eco/6_final.v``).

The fix stage then read, by its own timing on the ECO route's parasitics::

   [INFO FLW-0990] after the edits: setup WNS -25.7 ps, hold WNS -13.0 ps, 8 slew and 0 capacitance violations
   [INFO FLW-0990] after the repair: setup WNS 3.5 ps, hold WNS 3.0 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0999] Fix routes 959 nets again.

What is open
============

The fix stage's incremental route was running when this was written. No
``signoff`` run and no flat timing has run on the new top, and its hand-off views have not been built, so the top is not signed
off and every sign-off figure of the top in the README and the integration
notes is still of the earlier RTL's layout. Next: let the fix stage end,
run ``make signoff-top-run``, and then the hand-off and the release run.
