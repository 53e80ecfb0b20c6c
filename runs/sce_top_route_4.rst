=======================================================
Top rebuilt from an empty build folder, routed and ECO
=======================================================

The build machine was replaced, so both levels were built again from an
empty build folder at commit e400fcb, through the project's make targets.

Tile
====

``make tile-final`` at 8 threads took 43 minutes to the tile's views, leakage
recovery included, and gave the same figures as run ``sce_tile_reset``::

   leakage recovery before: setup WNS 14.75, hold WNS 5.43, slew violations 0, capacitance violations 0
   leakage recovery after: setup WNS 10.12, hold WNS 5.43, slew violations 0, capacitance violations 0
   leakage recovery after: 28880 cells: RVT 23756 (82.3%) LVT 4013 (13.9%) SLVT 1111 (3.8%)

``signoff run signoff/sce_tile.toml -j 3 --record`` (run ``sce_tile_rebuild``)::

   SIGNOFF PASS sce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``record`` is not applicable because the run writes the figures. The only
figure that moved in ``runs/signoff.csv`` is power at TT, 8.39099 to
8.39133 mW. The scan shift simulation (four chains of 1,085, 1,085, 1,085
and 1,084 flops), the four-state reset check and the Vt mix (RVT 82.3%,
SLVT 3.8%, 17.74 uW at TT) pass on the routed netlist.

Top through detailed route
==========================

``make top-route`` at 12 threads (``TOP_CORES``, 10 before) took 27 minutes
to global route and 80 minutes of detailed route. Global route gave the same
figures as run ``sce_top_grt_5`` (setup -198.93 ps, hold -137.04 ps, no
overflow, 1,179,015 um), so the stages repeat at the new thread count.
Detailed route ended with no violation after its iterations, 1,082,724 um of
wire and 503,978 vias, at a peak of 18.0 GB.

The final report (run ``sce_top_route_4``), on the flow's extracted
parasitics, read each corner's SPEF::

   leakage recovery before: setup WNS -165.85, hold WNS -128.31, slew violations 172, capacitance violations 0
   leakage recovery before: 49321 cells: RVT 32372 (65.6%) LVT 12661 (25.7%) SLVT 4288 (8.7%)
   leakage recovery after: setup WNS -165.85, hold WNS -120.35, slew violations 172, capacitance violations 0
   leakage recovery after: 49321 cells: RVT 44305 (89.8%) LVT 3536 (7.2%) SLVT 1480 (3.0%)

So the routed top read 33 ps better on setup and 17 ps better on hold than
global route, where the old top had gained 77 ps on setup.

Why setup and hold miss
=======================

The worst setup path at global route, from
``u_encoder/g_buffer[0].g_word[2].chunk_filling`` to ``chunk[78]`` of the
same word, launches at 1,049.9 ps through the register tree and captures at
658.9 ps through the word's clock gate, so 391 ps of skew (less 45.9 ps of
reconvergence pessimism) against a data path of 742 ps. The launch leg
passes 15 buffers after the eight delay buffers, with single hops of 89.9,
102.0 and 78.0 ps on long nets; the capture leg leaves the root tree at a
leaf buffer and reaches the word's gate at 520 ps and its flops at 659 ps.
The clock tree builder balanced the gated and the free registers with its
own estimate (M5's wire resistance); at global route and on the routed
wires the free register tree comes out about 300 ps slower than the gated
branches.

Register clock arrivals on the routed top at SS, from the extracted SPEF
(run ``sce_top_route_4``, a session of its own on ``5_route.odb``)::

   module               registers   earliest    mean   latest (ps)
   u_encoder (buffers)       2056      593.2   722.9    892.6
   u_encoder (other)          600      768.9   839.2    921.0
   u_spike_buffer            1626      730.2   764.5    919.3
   u_broadcast               1318      709.7   828.9    935.0
   u_gather                   352      715.4   794.0    919.0
   u_output_list              527      833.9   882.4    900.1
   u_receiver                 584      847.3   909.2    927.0

The register mean is 793.9 ps at SS and 512.8 ps at FF. The routed top has
672 failing setup endpoints and 2,472 failing hold endpoints. The two worst
hold paths at global route launch from encoder chunk flops clocked at 443 and
426 ps at FF and are captured at 679 and 719 ps, by a chunk flop of another
word's scan chain and by ``u_encoder/window_bits[4]``.

First complete ECO repair, route lost
=====================================

``make top-eco`` (12 threads, nothing large beside it) ran the ECO on the
final report's SPEF, read for each corner. Its own timing, which takes wire
load models for the nets it makes (EST-0027), so estimates:

=====================================  ==========================================
Step                                   Result
=====================================  ==========================================
repair_design                          75 slew misses, 42 buffers, 7 resized
setup, 5 ps margin                     723 endpoints from -116.1 ps to +2.4 ps, 151 resized
hold, may spend the setup margin       2,766 endpoints, 3,308 hold buffers, +5.0 ps
setup again, no margin                 274 endpoints from -460 ps to +0.65 ps, 1,233 resized, 36 cloned
nets to route again                    8,201
=====================================  ==========================================

The hold buffers broke setup on 274 endpoints by up to 460 ps, because they
went onto paths that both miss hold and carry setup-critical loads, and the
last setup repair mended them by resizing. The incremental detailed route
took about 75 minutes, ended with no violation at a peak of 22.4 GB, and then
stopped on writing its marker file into the variant's report folder, which
did not exist yet::

   [ERROR ODB-0269] Unable to open .../reports/asap7/sce_top/eco/eco_route_drc.rpt to write markers
   ECO failed: ODB-0269

No ECO database was written. ``make top-eco-run`` now makes the variant's
report and log folders first, and the script makes the report folder before
the route. The ECO has to be run again; its routed timing is not known.

The clock at global route, measured
===================================

On the tree's database, globally routed in a session of its own (3 threads),
the registers behind the top's 143 clock gates and the free registers of the
register tree read, at SS with global-route parasitics::

   before: 143 gates with 3608 registers, gated mean ss from 772.8 to 857.1; 3518 free registers mean ss 958.9 ff 631.7
   before: setup -210.2 ps, 1287 endpoints; hold -129.7 ps, 2533 endpoints

So every gated branch lands 100 to 190 ps ahead of the free registers'
mean, where the tree builder had balanced them with its own estimate. That
is the cause of the setup and hold misses above. The same session was to
pad each gate's clock input with the tree's buffer by that difference and
time the result; its padding loop found no gate (a scripting fault in the
scratch session), so the effect of that fix is not measured.

Next
====

1. Run ``make top-eco`` again, alone (about 90 minutes on this machine).
2. Better, fix the cause before routing: in the clock tree stage, route the
   tree globally, pad each clock gate's input by its branch's lead over the
   free registers, and repair timing on that tree; then judge it at global
   route against setup -198.9 ps and hold -137.0 ps.
