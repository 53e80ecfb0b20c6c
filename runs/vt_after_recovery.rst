==================================
SLVT and LVT left after recovery
==================================

The routed tile (run ``sce_tile_rebuild_2``) and the routed top before its
ECO (run ``sce_top_route_5``) were timed at SS with their flow SPEF and the
function-mode SDC, in openroad sessions of two threads outside the flow.
For every SLVT and LVT cell we took its unit, its cell type without the
flavour and the worst setup slack through it, measured as the recovery
measures it (the cell's pins and the drivers of its inputs). Each data cell
was then moved one flavour up on its own and put back, and a last pass moved
SLVT data cells to LVT one at a time, most slack first, keeping a move only
if that measure stayed at or above the 10 ps margin of both levels
(``LEAKAGE_SETUP_MARGIN``). Nothing was written to a database.

Tile
====

The session reads +10.12 ps, as the recovery reported. 1,107 of the 1,111
SLVT cells are in ``u_fire_leak``, on its three stages:

=====================================================  ====  =========  ================
Worst path through the cell                            SLVT  LVT data   Worst slack (ps)
=====================================================  ====  =========  ================
``leak_shift`` to ``lanes.leaked``                     484   832        10.1
``membrane_port/phase`` to ``lanes.integrated``        444   310        10.8
``threshold`` to ``lanes.updated``                     179   417        11.4
``next_column`` to the accumulators                    2     1,692      11.8
=====================================================  ====  =========  ================

The membrane read does not need SLVT: ``mem_rdata`` goes straight into
``lanes.membrane`` with 441.2 ps of slack, and the SLVT cells start behind
that register, in the first add of fire and leak. The accumulator adds close
at 11.8 ps with RVT and LVT cells alone. The 533 LVT clock cells are the
tree's BUFx12f and are no candidates.

No data cell is below the margin as it stands. Moved on its own, 187 of the
SLVT cells would take their path below it and 924 would not. The pass one
cell at a time moved 713:

=====================  ==========  =====================
Figure                 Recovery    One cell at a time
                                   on top of it
=====================  ==========  =====================
SLVT cells             1,111       398
setup WNS at SS        10.12 ps    10.39 ps
leakage at SS          152.93 uW   123.29 uW
=====================  ==========  =====================

So most of the tile's SLVT is left by the order in which the recovery tries
cells, not by need. It ranks cells by slack, so the cells of one path come
in one batch (the 1,111 share only 123 slack values), and when a batch takes
a path below the margin every cell of that path is given back. A last pass
one cell at a time would take the tile's SLVT from 3.8% to about 1.4% of its
cells. Hold, slew and the FF corner were not checked after that pass.

Top
===

The top's 336 SLVT cells are 155 resizer buffers on clock nets (the tile
and membrane macro branches, the split clock nets and the encoder's gated
clocks), which the recovery never tries, and 181 data cells in
``u_receiver`` (85), ``u_output_list`` (49), ``u_spike_buffer`` (16) and
elsewhere. 81 of those are on paths below the margin, mostly the two failing
input paths (``m_axis_tready`` into ``u_output_list`` at -59.3 ps and
``s_axis_tvalid`` into ``u_receiver`` at -24.1 ps). The one-at-a-time pass
moves 65 more to LVT for 3.2 uW. The membrane read has 474.5 ps of slack at
the top. The session read 294 SPEF names of cloned encoder clock gates as
unmatched, as the flow does.
