=====================================================
Clock gates balanced on global route, routed and ECO
=====================================================

The build machine started with an empty build folder again, so both levels
were built from the project's make targets: the tile at commit 41f43a6, the
top at commit 2ff20a4 through global route, and its detailed route, final
report and ECO with the scripts of commit 240b553 (which changes no stage of
the top before its final report).

Tile
====

``make tile-final`` at 8 threads took 37 minutes to the tile's views, and
``make signoff-tile`` (run ``sce_tile_rebuild_2``) gave::

   SIGNOFF PASS sce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with the same figures as runs ``sce_tile_reset`` and ``sce_tile_rebuild``:
``--record`` left ``runs/signoff.csv`` unchanged. The scan shift simulation
(chains of 1,085, 1,085, 1,085 and 1,084 flops), the four-state reset check
and the Vt mix (RVT 82.3%, SLVT 3.8%, 17.74 uW at TT) pass on the routed
netlist. The tile's hand-off files were built with ``make`` under
``build/handoff/sce_tile``; its timing reports read +10.1 ps of setup at SS
in function mode.

Clock gates against the free registers
======================================

The cause found in run ``sce_top_route_4`` was that the registers behind
the top's 143 clock gates reach their clock well ahead of the ungated
registers once the wires are routed. ``flow/sce_top/clock_gates.tcl`` now
pads each gate whose registers lead the ungated registers' mean by more than
10 ps at SS with the tree's LVT buffer (``TOP_GATE_TOLERANCE``,
``TOP_GATE_PAD_DELAY``), in rounds until none is off by more than that:
after the tree on the placement estimate, and again after global route
(``flow/sce_top/grt_balance.tcl``, the stage's POST_GLOBAL_ROUTE_TCL) on
global-route parasitics, each round's buffers routed incrementally. On
global route the same hook pads the tile and SRAM branches that arrive early
against their targets, since the register mean moves.

From the stage logs (mean lead of the gates' registers over the free
registers' mean, in ps; negative where the gates come later)::

   stage                   corner  free mean  gates' lead, range       mean   pads
   tree, placement est.    ss      791.8      -1.2 to 76.8 -> -9.9 to 8.5    17.6 -> 2.6    129
                           ff      502.8      18.5 to 52.2 -> 0.3 to 26.5    30.1 -> 20.9
   global route            ss      986.2      79.5 to 146.4 -> -9.9 to 8.2   138.6 -> -1.3  +1,253 - 54
                           ff      660.6      90.2 to 144.2 -> 31.9 to 59.2  137.1 -> 51.3

So on global route the ungated tree came out 194 ps slower at SS than the
placement estimate that the tree builder and the repair after it worked
on, and the gated branches did not follow. 1,328 pads in all balance the
gates at SS. At FF the gates still lead by 51 ps on average: the ungated
tree's extra delay is mostly wire, which is the same at both corners,
while the pads, like every buffer, are faster at FF. Hold repair has to
cover that lead.

On global route the tile and SRAM branches then arrived 34 to 163 ps early
against their targets; 179 pads on the tile and list macro branches and 127
on the membrane macro branches brought them to -8 to +18 ps (tiles and list
macros) and -6 to +11 ps (membrane macros).

Timed in a session of its own (3 threads) that routed the padded database
globally from the start, setup read -92.8 ps and hold -134.6 ps (run
``sce_top_grt_6``), against -198.9 ps and -137.0 ps before (run
``sce_top_grt_5``), with no overflow. In that fresh global route the gates
came out 31.8 ps later than the free registers at SS and 22.4 ps ahead at
FF, so the global router's own choices move the tree by about 30 ps. The
worst hold paths are scan shift paths into encoder chunk flops
(``u_encoder/g_buffer[1].g_word[1].chunk[160]/SI``), as before.

Detailed route
==============

``make top-route`` at 12 threads: detailed route took 92 minutes to no
violation (15,968 after the first iteration), 1,097,765 um of wire and
535,941 vias, at a peak of 19.1 GB.

A restart that cost a rerun
===========================

``make top-final`` right after the route started the top's synthesis again.
``make tile-views`` had just touched the tile views, as it does when it
keeps them, and the stamped run dated the top's kept results 30 s back,
before the views, so ORFS took them as stale. The run was stopped in
placement, before it reached any result after ``3_2_place_iop``; the
results of placement, the tree, global route and route were untouched, and
synthesis and floorplan were written again from the same inputs. Kept
results are now dated after the latest input (commit 240b553).

ORFS also merges the GDS again on every run of its finish stage (the merge
has a phony prerequisite), with that run's date in the GDS header, so the
tile's GDS changed its content on every ``make tile-final`` and would have
redone the top's final stages each time. The stamps now hash a GDS with its
dates zeroed.

Final report and ECO
====================

The flow's final report of the routed top (run ``sce_top_route_5``), on its
extracted parasitics read for each corner, before and after the leakage
recovery that it runs::

   leakage recovery before: setup WNS -79.68, hold WNS -142.21, slew violations 192, capacitance violations 0
   leakage recovery before: 50705 cells: RVT 32109 (63.3%) LVT 14310 (28.2%) SLVT 4286 (8.5%)
   leakage recovery after: setup WNS -79.68, hold WNS -104.35, slew violations 192, capacitance violations 0
   leakage recovery after: 50705 cells: RVT 45196 (89.1%) LVT 5173 (10.2%) SLVT 336 (0.7%)

So the routed top gained 86 ps of setup over run ``sce_top_route_4``
(-165.85 ps) and lost 14 ps of hold before recovery (-128.31 ps), as the
gates' lead at FF foretold. The recovery's leakage figures there are of the
whole top at SS and FF (3,523 to 3,130 uW at SS), with the tiles and SRAMs
through their views.

``make top-eco`` (12 threads, nothing large beside it) then repaired on
that SPEF (run ``sce_top_eco_3``), by its own timing, which takes wire load
models for the nets it makes (EST-0027), so estimates:

=====================================  ==========================================
Step                                   Result
=====================================  ==========================================
start                                  setup -56.7 ps, hold -104.4 ps, TNS -3,466.7 ps
repair_design                          80 slew misses, 50 buffers, 12 resized
setup, 5 ps margin                     124 endpoints to +5.2 ps, 67 resized
hold, may spend the setup margin       4,813 endpoints, 5,357 hold buffers, 367 resized, +5.0 ps
setup again, no margin                 281 endpoints to -1.3 ps on one (``m_axis_tdata[50]``), 565 resized
nets to route again                    11,194
=====================================  ==========================================

The hold buffers are more than in run ``sce_top_eco_2`` (3,308), because
the gated registers now lead the free ones at FF by about 51 ps, where
before they led at both corners and the free-to-gated paths had more hold.

The ECO's route stopped
=======================

The incremental detailed route of those 11,194 nets went from 12,082
violations to 1,576 in its first optimization iteration, and then stopped
in the second, 49 minutes after it began::

   [ERROR DRT-1231] Pin u_encoder/g_buffer\[1\].g_word\[2\].chunk\[181\]$_DFF_P_/SE does not have access point
   ECO failed: DRT-1231

The pin's net was not one of those the ECO had touched: the flop had lost
its access point beside the new cells, and the router needed one once it
ripped the net up. No ECO database was written.

A second run (commit 3cb3ba4) ran pin access before the route and stripped
the wires of every net on a pin without a preferred access point (12,440
nets besides the 11,194 touched ones), with a search for such pins again
should the route stop. The repair gave the same figures, and the route
stopped at the same pin in the same iteration, 57 minutes into the run; the
pin was not among those found, so the search did not foresee it and only
doubled the nets to route. The search is taken out again. The ECO now
legalizes its new and resized cells with a free site on each side
(``set_placement_padding`` on those cells alone, unchanged cells locked),
so that no new cell abuts an unchanged flop; a third run started with that
(commit 92d698d).

Checks on the routed top before the ECO
=======================================

``signoff run --only equiv,rtl`` on the routed top before its ECO (the
``base`` variant's ``6_final``, through a copy of ``signoff/sce_top.toml``
that names it, with its own ``--out``)::

   PASS  equiv        6 of 6 items passed, 25 s
   PASS  rtl          7 of 7 items passed, 110 s
           note: not a full proof: 5 of 31390 compare points rest on 20000 random cycles (u_encoder.byte_prefix[11], u_encoder.byte_prefix[35], u_encoder.byte_prefix[59] and 2 more)

So the tile scan chains joined in the RTL and the encoder's flat vectors
hold on a routed netlist: the 64 tied tile scan inputs and the 99 registers
without a partner of the first routed top are gone. Both compare with
``scan_en`` at 0 only, and the ECO adds only buffers and resizes cells.
Five compare points of ``rtl`` rest on random simulation rather than a
proof, as the tool notes.

Vt mix and leakage of the routed top
====================================

``scripts/vt_mix.tcl`` on the routed top before (``6_1_fill``) and after
(``6_final``) the final report's leakage recovery, with the tile's TT view
(run ``sce_top_route_5``, before the ECO)::

   before: RVT 63.3%, LVT 28.2%, SLVT 8.5% of 50,705 cells; 82.99 uW at TT in the top's own cells
   after:  RVT 89.1%, LVT 10.2%, SLVT 0.7%;                  28.63 uW at TT in the top's own cells
   SRAMs, from their typical views:                           2,835.80 uW

With 16 tiles at 72.48 uW before and 17.74 uW after their own recovery (run
``sce_tile_rebuild_2``), the whole macro leaks about 4,079 uW at TT before
recovery and 3,148 uW after, an estimate, since 90% of it is the SRAMs'
typical-only figure. The ECO that follows adds hold buffers and resizes
cells, so these figures change with it.

Timing of the routed top before the ECO, by corner
==================================================

The hand-off's timing report script (``flow/timing_report.tcl``) on the
routed top before its ECO, one session a mode and corner, with the flow's
SPEF, into a folder of its own (run ``sce_top_route_5``)::

   mode   corner  setup WNS    hold WNS    hold failing   slew misses   register arrival mean (earliest, latest)
   func   SS      -59.3 ps     -104.4 ps     708           192           881.2 (702.0, 1065.8) ps
   func   TT      +111.7 ps    -102.2 ps   1,713           148           679.7 (540.8, 823.7) ps
   func   FF      +203.7 ps    -101.4 ps   3,713           143           568.0 (450.6, 690.1) ps
   shift  SS      +8684.1 ps   -104.4 ps     708           192
   shift  FF      +9101.0 ps   -101.4 ps   3,715           143

The worst hold path at SS shows what the gate pads leave: from
``u_broadcast/fire_data[200]`` (clock at 755 ps) to the scan input of
``u_encoder/g_buffer[1].g_word[1].chunk[172]`` (clock at 1,085 ps). That
word's gate has ten pads in front of it and its registers' mean is balanced,
but the tree behind the gate passes two of the split buffers that the tree
stage put halfway along slow leaf nets (``clock_tree_split_buffer_28`` and
``_87``, 75 ps a hop), so its registers spread by about 300 ps. Balancing
a gate's mean does not shorten that spread; the gated subtrees need shorter
wires of their own, which is the next fix to weigh at global route.

Next
====

1. Let the ECO route finish (``make top-eco``), then ``make signoff-top``,
   ``make flat-timing``, ``make handoff`` and ``make handoff-readback``.
2. Build the gated subtrees with shorter nets (the split buffers now sit
   halfway along 75 ps hops), and balance each gate between SS and FF
   rather than at SS alone, so that the ECO needs fewer than its 5,357 hold
   buffers; judge it at global route against this run.

Third ECO run
=============

With its new and resized cells legalized with a free site on each side
(5,813 of the 5,829; 16 whose names hold brackets were not matched by
``get_cells``), the third run (commit 92d698d) repaired as before, routed
11,194 nets from 12,004 violations to 1,354 in the first optimization
iteration, and stopped in the second, 61 minutes into the run, on another
flop's scan enable pin::

   [ERROR DRT-1231] Pin u_output_list/m_axis_tdata\[33\]$_SDFFE_PN0P_/SE does not have access point

So three ECO routes of this build stopped on DRT-1231, each at the scan
enable pin of an ``SDFHx1`` flop, and the padding did not prevent it. No
ECO database exists, and the top has no full ``signoff`` run on this build.
The weight of the ECO is the cause to remove: 5,357 hold buffers and 11,194
nets to route again. The next attempt should do the hold repair before
detailed routing, on global-route parasitics after the clock is balanced
(the GRT hook), and fix the gated subtrees' spread first (above), so that
the post-route ECO is small; and it should find why the router loses the
access points of ``SE`` pins (for example by routing the ECO'd placement
afresh, 92 minutes, or by a scratch detailed route of a window around one
such flop).

DRC of the routed top before the ECO
====================================

``signoff run --only drc`` on the routed top before its ECO (its own
``--out``, 2 jobs) had not ended when the session closed. Its window
reports that existed then (642 of 658 windows) were read with ``grep``:
none holds an M7.W.2 marker, where the first routed top had 2,635 along the
M9 straps, which cross every window. This is a reading of the tool's
intermediate files, not its verdict; the markers of other rules in them
were not judged.
