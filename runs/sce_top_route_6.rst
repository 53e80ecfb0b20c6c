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

Fix stage
=========

The fix stage's incremental route ended with no violation, and its final
report read setup -8.61 ps and hold -3.94 ps with no slew violation (own cells
RVT 94.2%, SLVT 0.8% after recovery). ``signoff run signoff/sce_top.toml
--only slack,electrical,clocks -j 12`` on it (run ``sce_top_fix_route_5``,
about 7 minutes)::

   fail setup/func/SS: -0.008163 ns (at least 0), m_axis_tready to u_output_list/m_axis_tdata[54]$_SDFFE_PN0P_/D; 7 of 23950 endpoints miss
   fail hold/func/FF: -0.003938 ns (at least 0), u_gather/stage_last[3]$_DFF_P_/QN to u_gather/stage_last[5]$_DFF_P_/D; 4 of 23949 endpoints miss
   fail port_skew/func/SS/clk: 0.06595 ns (at most 0.04715), u_sequencer/step_busy$_SDFF_PN1_/CLK at 0.668, mean 0.7339; 1 of 227 port registers over
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row sce_top:electrical: remove the row

===========================  ==============================  ==============================
``signoff`` on the fix       earlier RTL (``sce_top_fix_     this run (``sce_top_fix_
database                     route_4``, full run)            route_5``, three checks)
===========================  ==============================  ==============================
setup at SS                  -11.0 ps, 12 endpoints          -8.2 ps, 7 endpoints
hold at FF                   -6.6 ps, 16 endpoints           -3.9 ps, 4 endpoints
hold at SS                   -7.0 ps, 15 endpoints           met
slew pins at SS              23                              0
port register skew at SS     53.5 ps on 40 of 227            66.0 ps on 1 of 227
===========================  ==============================  ==============================

No signal or clock pin misses the slew limit, so the electrical pending row
was removed. The one register over the port skew limit is the
``step_busy`` flag, 66 ps ahead of the mean at SS. It sits on a leaf that
the ECO's port branches and its reclocking list do not cover, where the
error and overflow flags and the strobe are reclocked.

``make flat-timing`` on the same database, every tile expanded (flow SPEF of
the top, sign-off's SPEF of the tile)::

   mode   corner setup WNS   setup TNS failing  hold WNS    hold TNS failing unannotated untimed
   func   SS          -8.5       -15.9       3       5.1         0.0       0           0      36  FAIL
   shift  SS        8477.6         0.0       0       5.1         0.0       0           0       0  PASS
   func   FF         184.7         0.0       0      -4.7       -58.4      35           0      36  FAIL
   shift  FF        8972.8         0.0       0      -7.3       -76.2      39           0       0  FAIL

A full ``signoff run signoff/sce_top.toml -j 10`` (no ``--record``) was
started on this database at the end of the session. Its first checks passed
before the session ended: lock, size, design, placement, structure, bench (14
items), equiv (6 items, the netlist against the new RTL), coverage and
crossings. Its other checks had not reported, so they count as not run.

What is open
============

Only the slack, electrical and clocks checks of ``signoff`` and flat timing
have run on this database. The rest of the sign-off (DRC, LVS, IR, equivalence, rtl, gate-level
simulation and the others), the top's own checks on the fix netlist, and the
hand-off have not run on it. Next: run ``make signoff-top-run`` on this
database, add ``u_sequencer/step_busy*`` to the ECO's reclocking list
(``TOP_ECO_PORT_RECLOCK``) or give the fix stage a port skew check, close
the last setup and hold paths (the output list's ``m_axis_tready`` paths and
one gather hold path), then rebuild the hand-off and repeat the release run.

The full sign-off of this database, the fix stage run again and the stages
after it are in the run record ``sce_top_close_2``.
