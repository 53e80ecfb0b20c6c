=======================
Tile leakage recovery
=======================

After routing, every SLVT or LVT cell with setup slack to spare is moved to a
higher threshold. ASAP7 draws the three flavours of a cell on one footprint
with the same pins (only the threshold implant layer differs), so only the
master changes. The placement and the wires stay as they are, and only the
GDS is new. The stage is ``flow/leakage_recovery.tcl``, which the flow runs as
``PRE_FINAL_REPORT_TCL`` on the filled database (6_1_fill), so 6_final, its
GDS and the timing views written from it all carry the swaps. ``make
tile-gds`` runs it, and so does ``make signoff``.

How it works
============

The routed wires are extracted with the platform's RCX rules, and the SPEF is
read once for each corner (ss and ff), so setup is judged at SS and hold at FF
on extracted parasitics. The stage then works in three passes, each over the
cells ranked by their slack, most slack first:

* SLVT to LVT in batches of 400, which saves nine tenths of a cell's leakage;
* SLVT to LVT again in batches of 50, for cells that lost their slack only to
  a neighbour in the same batch;
* LVT to RVT in batches of 400.

After each batch, every swapped cell whose own paths (or those of the drivers
that its inputs load) fall under 10 ps of setup slack is given back. The
batch is then kept only if setup WNS is still at least 10 ps, hold WNS has not
dropped below its value before recovery, and no slew or capacitance violation
has appeared. A batch that fails is halved until it passes or is four cells or
fewer. Clock tree cells and clock gates, whose outputs are in the clock
network, are never touched, and at the top the tiles and SRAMs are skipped
because they are not ASAP7 cells.

We keep 10 of the 15.5 ps of setup slack because flat timing at the top can
read a few ps worse than the tile alone. The stage took 7 minutes of the final
report's 10 on 4 threads. ORFS does not rerun the final report when only a
hook has changed, so an existing routed tile is taken through it again with
``make tile-clean_finish tile-gds``.

Results
=======

From the final report's log::

   leakage recovery before: setup WNS 15.53, hold WNS 6.31, slew violations 0, capacitance violations 0
   leakage recovery: 10365 SLVT and LVT cells to try, 531 clock cells left alone
   leakage recovery: 5386 of 6886 cells with slack went from SL to L in batches of 400 (148 s)
   leakage recovery: 382 of 1500 cells with slack went from SL to L in batches of 50 (206 s)
   leakage recovery: 6226 of 9247 cells with slack went from L to R in batches of 400 (389 s)
   leakage recovery after: setup WNS 10.19, hold WNS 6.31, slew violations 0, capacitance violations 0
   leakage recovery: 425 s

In all, 8,409 cells changed master (3,585 SLVT to RVT, 2,183 SLVT to LVT and
2,641 LVT to RVT). A comparison of the two databases found every instance at
the same place and orientation and every net with the same pins. No cell on a
clock net changed.

The Vt mix and TT leakage come from ``scripts/vt_mix.tcl`` (standard cells,
without tap, fill and decap cells), on 6_1_fill before and 6_final after. The
timing and power figures come from sign-off.

==================================  ===================  ===================
Figure                              Before               After
==================================  ===================  ===================
leakage at TT, standard cells       72.82 uW             17.50 uW
leakage at TT, all cells            88.9 uW              25.7 uW
RVT                                 17,880 (62.1%)       24,106 (83.8%)
LVT                                 4,010 (13.9%)        3,552 (12.3%)
SLVT                                6,886 (23.9%)        1,118 (3.9%)
setup WNS, function, SS             +15.5 ps             +10.2 ps
setup WNS, function, TT             +165.6 ps            +165.6 ps
hold WNS, function and shift, FF    +6.3 ps              +6.3 ps
hold WNS, function and shift, SS    +23.5 ps             +30.9 ps
power, workload at TT               8.57 mW              8.35 mW
slew, capacitance violations        0                    0
cells (no taps or fill)             28,776               28,776
==================================  ===================  ===================

Leakage at TT fell by three quarters. The worst setup path is now
``leak_shift[1]`` into ``fire_leak/lanes[7].leaked[14]`` at +10.2 ps, and the
worst hold path is still the scan hop from ``lanes[12].membrane[5]`` to
``leak_shift[0]``. The 1,118 SLVT cells left sit on paths with less than
10 ps to spare.

Sign-off on the recovered tile (``signoff run`` with the files of that
build) passed 26 checks, among them slack, electrical, clocks, lvs, drc, ir
(0.71%), bench, gatesim and equiv. It failed ``record`` alone, because the
power moved by more than 2% from the figure in runs/signoff.csv::

   FAIL  record       14 of 15 items passed, 0 s
           fail power_mw: 8.3452, recorded as 8.5676 (within 0.171)

A run with ``--record`` on the recovered build renews that figure.

Problems on the way
===================

The first version extracted the parasitics in the final report's own session.
The extractor rewrites the wires it reads and dropped all 46,976 patch
rectangles (``RECT`` in the DEF), so the DEF written after it shrank from
671,326 to 221,103 lines. The extraction now runs on 6_1_fill in a session of
its own, and the final DEF has all its patches again.

OpenSTA's running worst slack went stale after a few hundred swaps. It
reported -1,004 ps and a TNS of -3,985 ns while a path search over the same
design found +11.5 ps. The stage therefore takes both worst slacks from
``find_timing_paths``.

The pin property ``is_clock`` is 0 on clock buffer outputs, so the first runs
took the LVT clock buffers for candidates. The stage now finds the clock
network with ``sta::is_clock`` and leaves 531 clock cells alone.

In the scratch copy of the build, the first GDS had every cell out of place
(``lvs``: 58,716 cells differ between the GDS and the database). The copied
``klayout.lyt`` held LEF paths relative to the original folder. Writing it
again cleared this, and a build in its own folder does not meet it.

Not checked
===========

Flat timing across the top and the tile needs the routed top and was not run.
The stage was run on the tile only. It has not yet been run on the top, whose
final report already has a hook of its own. The timing views carry no leakage,
so the top's leakage record must add the tile's own figure for each of the 16
copies. The stage times with the flow SDC, which leaves ``scan_en`` free, and
sign-off then timed both modes on their own SDCs.

Sign-off after recovery
=======================

The tile was taken through the stage in its own build (``make tile-recover``
and ``make tile-views`` at commit ad9e340) and signed off with ``--record``::

   SIGNOFF PASS sce_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=====================================  ===========  ===========
Figure (``signoff``)                   Before       After
=====================================  ===========  ===========
setup at SS, func                      +15.5 ps     +10.2 ps
hold at FF                             +6.3 ps      +6.3 ps
static IR drop, VDD                    0.71%        0.71%
workload power at TT                   8.57 mW      8.35 mW
=====================================  ===========  ===========

``make tile-leakage`` reads both databases of that build::

   Vt mix of 6_1_fill.odb: RVT 62.1%, LVT 13.9%, SLVT 23.9%; 72.82 uW at TT
   Vt mix of 6_final.odb:  RVT 83.8%, LVT 12.3%, SLVT 3.9%; 17.50 uW at TT

The power figure changed by more than the record's tolerance, so the run was
recorded again (``runs/signoff.csv``).
