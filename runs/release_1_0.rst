=========================================
Release 1.0 build from a clean checkout
=========================================

What was run
============

A clone of the repository in a folder of its own, whose ``build`` links to an
empty folder under ``/var/cache``; nothing was copied in from the working
build. In the clone:

==========================  =========  ==============================================  ==================
Command                     Commit     What it did                                     Wall clock
==========================  =========  ==============================================  ==================
``make tile-final``         b3c55aa    the tile to GDS and its views (8 threads)       earlier session
``make top-grt``            b3c55aa    the top to global route (12 threads)            earlier session
``make tile-final``,        5e07b28    tile kept; top route, final report with         2026-12-23
``make top-gds``                       leakage recovery, GDS                           12:53 to 14:29
``make top-final``          5e07b28    the ECO (``make top-eco``): repair, full        14:29 to 16:57
                                       reroute, final report, GDS
``make signoff``            280dc1a    every stage kept by its stamps; ``signoff``     from 17:34
                                       on both levels, the own checks, flat timing
==========================  =========  ==============================================  ==================

Between 5e07b28 and 280dc1a the commits add the fix stage (``make
top-fix``), which ``make signoff`` does not run, and records; no input of a
stage that ``make signoff`` runs changed, so every stage was kept by the
content of its inputs. Two earlier ``make signoff`` starts (commits ee414ef and
7f9f976, which ran the fix stage) were stopped: the first on the stamp
script's list of flow files, the second once the fix stage's
incremental route had stopped on DRT-1231 in the working build (run record
``sce_top_fix``).

Repeatability
=============

The clone's results are bit for bit those of the working build where both
exist: the tile's ``6_final.v``, ``6_final.def`` and views, and the top's
``5_1_grt.odb`` (sha1 ff02c368eb...), ``5_route.odb`` and routed
``6_final.odb`` (sha1 279fc35bbc...). The top's ECO differs from run
``sce_top_eco_6`` only in the scan output repeaters' names (commit c0a49dc),
and its final report reads the same timing: setup -78.60 ps, hold
-23.34 ps, now 158 slew violations (152 before, the repeaters' nets now
extracted).

Leakage recovery and Vt mix
===========================

The flow's final report after route and after the ECO (``leakage recovery``
lines of the clone's logs; the top's own cells, without the tiles and SRAMs)::

   route:  before  50705 cells: RVT 63.3% LVT 28.2% SLVT 8.5%; 3523.06 uW at SS
           after   RVT 89.1% LVT 10.2% SLVT 0.7%; 3130.31 uW at SS
   ECO:    before  60077 cells: RVT 90.5% LVT 8.7% SLVT 0.7%; 3155.63 uW at SS
           after   RVT 91.2% LVT 8.1% SLVT 0.7%; 3150.32 uW at SS

The SS figures include the SRAM and tile views as the flow loads them; the
TT figures of the top's own cells are in the Vt check below.

Sign-off
========

The tile (``signoff run signoff/sce_tile.toml -j 3 --record``)::

   SIGNOFF PASS sce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with DRC on 36 of the die's 84 windows, static IR passing, and 13 figures
written to ``runs/signoff.csv`` (equal to the rows already there). The
project's checks on the tile's netlist: ``scan_shift: PASS`` (four chains of
1,085, 1,085, 1,085 and 1,084 flops, 128 bits each), ``reset_x_check:
PASS``, Vt mix RVT 82.3%.

The top (``signoff run signoff/sce_top.toml -j 8 --record``), lines as the
tool gave them, shortened::

   OPEN  electrical   13 of 19 items passed
           fail slew/func/SS: 158 pins over; worst u_encoder/wire29212/A 0.4034 ns (at most 0.15)
   OPEN  slack        31 of 36 items passed
           fail setup/func/SS: -0.083389 ns, s_axis_tdata[28] to u_receiver/head_beat[28]$_DFFE_PP_/D; 140 of 23955 endpoints miss
           fail hold/func/SS: -0.007485 ns, u_gather/read_address[4]$_DFFE_PP_/QN to u_receiver/pack_data[7]$_DFFE_PP_/SI; 5 of 23954 endpoints miss
           fail hold/func/FF: -0.023342 ns, u_output_list/m_axis_tkeep[6]$_SDFFE_PN0P_/QN to u_output_list/prefetch_data[2][10]$_DFFE_PP_/SI; 145 of 23954 endpoints miss
   OPEN  clocks       8 of 10 items passed
           fail slew/func/TT: 61.864 ps (at most 60), u_encoder/g_buffer[0].g_word[3].chunk[183]$_DFF_P_/CLK; 1 of 7126 pins over
   FAIL  parasitics   3 of 4 items passed
           fail pending/*: nothing fails under the pending row sce_top:parasitics: remove the row
   FAIL  power        3 of 4 items passed
           fail pending/*: nothing fails under the pending row sce_top:power: remove the row
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row sce_top:ir: remove the row

``parasitics``, ``power`` and ``ir`` fail only on their pending rows, which
named the scan output repeaters' bracketed net names of run
``sce_top_eco_6``; those names are fixed in this build, and static IR reads
VDD 1.32% and VSS 1.12%. The rows went at commit 2d77c67, after the run.
``lock``, ``design``, ``size``, ``placement``, ``structure``, ``bench``,
``equiv``, ``coverage``, ``crossings``, ``grid``, ``gatesim``, ``corners``,
``macros``, ``exceptions``, ``constrained``, ``sdc``, ``mutants``, ``rtl``
and ``lvs`` pass.

The run ended (DRC 71 minutes at 8 jobs)::

   PASS  drc          3 of 3 items passed, 4260 s
           note: the deck ran on 658 of the die's 3290 windows; --seed draws others
   FAIL  levels       0 of 1 items passed, 0 s
           fail sce_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL sce_top (not signed off): 22 passed; failed: power, ir, parasitics, levels; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` failed on the make recipe, not on the layout: ``make signoff``
called ``signoff-top``, whose prerequisite ``top-final`` made ``tile-final``
once more, and ORFS ran the tile's GDS merge again on that call (the
``klayout`` merge lines of the log), so the tile's GDS was written at 18:06
with new dates, one minute after the tile's sign-off had judged it (its
``report.json`` holds the earlier file's hash). Commit a58fcde has ``make
signoff`` run the top's sign-off without making ``tile-final`` again. The
tile was then signed off again in the clone on the present GDS, for the
top's levels check.

The recipe also stopped on the top's failing verdict, before the top's own
checks and flat timing; commit ebdbd51 runs each level's checks and flat
timing whatever the verdict, and fails the target with it after. In the
clone, ``make -k checks-top flat-timing`` at that commit ran them on the
release databases (results below).

Hand-off
========

``make handoff handoff-readback`` in the clone at commit 280dc1a (18:36 to
19:00), from the ECO database and sign-off's SPEF: GDS, LEF, Liberty at SS,
TT and FF, netlist, SPEF, SDC of both modes, timing reports of each mode and
corner, and the Vt records of both levels. The read-back::

   view_readback: PASS, 916 figures compared, 0 beyond 1.0 ps or unmatched   (SS, TT and FF each)

with the largest difference 0.32 ps (setup at ``scan_in[18]``). The Vt
records: the top's own cells RVT 91.2%, LVT 8.1%, SLVT 0.7% after recovery
(90.5 / 8.7 / 0.7% before, on ``6_1_fill``), 30.50 uW at TT in standard
cells (31.16 uW before) and 2,835.80 uW in the SRAMs (typical views, an
estimate); the tile RVT 82.3%, SLVT 3.8%, 17.74 uW (62.3%, 23.8%, 72.48 uW
before). With 16 tiles the macro leaks about 3,150 uW at TT after recovery,
an estimate since 90% of it is the SRAMs' typical figure. The top's SS
timing report reads setup -83.4 ps, as sign-off does.

Checks after the verdict
========================

In the clone at commit ebdbd51 (``make -k checks-top flat-timing``, with
``make flat-timing FLAT_JOBS=4`` beside it; the second flat timing was
stopped once the first had ended):

- ``scan_shift: PASS`` on all 36 chains of the top's netlist with the
  tile's, 128 bits each.
- ``reset_x_check: PASS (top)``: every control output is known after reset
  with the inputs at x and at random values.
- Vt mix of the top's own cells: RVT 91.2%, SLVT 0.7%, 30.50 uW at TT.
- Flat timing with sign-off's SPEF of both levels::

     flat_timing: FAIL func SS: setup WNS -71.4 ps on 105 endpoints; hold WNS -7.5 ps on 5 endpoints
     flat_timing: FAIL shift SS: hold WNS -7.5 ps on 5 endpoints
     flat_timing: FAIL func FF: hold WNS -23.3 ps on 176 endpoints
     flat_timing: FAIL shift FF: hold WNS -23.3 ps on 176 endpoints

The tile, signed off again in the clone on its present GDS (``signoff run
signoff/sce_tile.toml -j 8 --record``, 19:57 to 20:15)::

   SIGNOFF PASS sce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

and the top's levels check on its own (``signoff run signoff/sce_top.toml
--only levels``, its own ``--out``)::

   PASS  levels       1 of 1 items passed, 11 s

So of the top's failed checks, ``levels``, ``parasitics``, ``power`` and
``ir`` now pass or lose their stale rows; ``slack``, ``electrical`` and
``clocks`` stay open, with flat timing, and the design is not signed off.
``runs/signoff.csv`` takes the run's figures (one new: the top's power,
123.2 mW, an estimate resting on the SRAMs' and tiles' figures).

Next
====

1. Route the fix stage in full on this ECO database (``make top-fix``, run
   record ``sce_top_fix``) and judge it with ``signoff``; if it holds, put it
   into ``make signoff``.
2. Run ``make signoff`` in a fresh clone at the final commit once more, now
   that its recipe keeps the tile's GDS and runs the checks after the
   verdict.
