==========================================
Tile membrane budgets from the built lead
==========================================

The tile's ``mem_`` port budgets were derived from a membrane macro clock
60 ps ahead of the tile's registers, while the top builds that lead at 100 ps
(``TOP_MEMBRANE_CLOCK_LEAD``) and earlier runs recorded leads from 49 to
143 ps. With 143 ps the read data can change 53 ps after the tile's edge plus
route, against the 100 ps that the tile's hold check assumed, and the write
route shrinks from 185 ps to 102 ps. The tile's pass then said nothing about
those paths at the top.

The budgets now follow a lead of 100 ps held to 60 to 140 ps at SS (commit
c9abfd2). Global route's branch balance pads a branch more than 10 ps early
and stops the run (FLW-0978) if a membrane macro's lead then lies outside the
spread:

=================  ===========  ===========  ===========================================
Port               Before       After        Derivation
=================  ===========  ===========  ===========================================
write, max         300 ps       380 ps       55 ps setup, lead up to 140 ps, 185 ps route
write, min         0 ps         0 ps         with a 60 ps lead, hold ends 5 ps before the edge
read, max          300 ps       300 ps       240 ps access, lead at least 60 ps, 120 ps route
read, min          100 ps       50 ps        earliest change 56 ps (196 ps access, 140 ps lead)
=================  ===========  ===========  ===========================================

The same commit clears ``s_axis_tready`` and ``m_axis_tvalid`` from the reset
synchronizer, which changes only the top's RTL.

Build and sign-off
==================

The build machine was replaced, so the tile was built from an empty build
folder by ``make tile-final`` at 8 threads (44 minutes to views). Detailed
route ended with no violation after four iterations. The final report::

   leakage recovery before: setup WNS 18.39, hold WNS 5.97, slew violations 0, capacitance violations 0
   leakage recovery before: 28892 cells: RVT 17998 (62.3%) LVT 4025 (13.9%) SLVT 6869 (23.8%)
   leakage recovery after: setup WNS 10.06, hold WNS 5.97, slew violations 0, capacitance violations 0

``make signoff-tile`` (``signoff run signoff/sce_tile.toml -j 3 --record``,
26 minutes beside the top's first stages, run ``sce_tile_budgets``)::

   SIGNOFF PASS sce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   output_setup/func/SS  0.25189 ns, membrane_port/mem_addr[7]$_SDFFE_PP0P_/QN to mem_addr[7]
   hold/func/FF          0.005966 ns, groups[7].group/cells[1].accumulator[1]$_SDFF_PP0_/QN to groups[3].group/cells[0].held[6]$_SDFFE_PN0P_/SI

The write side keeps 252 ps at SS under the 80 ps tighter budget, and no
``mem_rdata`` path is among the worst hold paths at any corner. The scan
shift simulation (four chains), the four-state reset check and the Vt mix
pass on the routed netlist.

=============================  ==================================  ==================================
Figure                         Before (``sce_tile_reset``)         After (this run)
=============================  ==================================  ==================================
setup WNS at SS, ``signoff``   +10.1 ps                            +10.1 ps
hold WNS at FF, ``signoff``    +5.4 ps                             +6.0 ps
cell area                      4,116 um2                           4,116 um2
power at TT (workload)         8.39 mW                             8.39 mW
static IR drop                 VSS 0.83%, VDD 0.64%                VSS 0.83%, VDD 0.64%
Vt mix after recovery          RVT 82.3%, SLVT 3.8%                RVT 81.9%, SLVT 3.6%
TT leakage after recovery      17.7 uW                             17.4 uW
=============================  ==================================  ==================================

Top on the new tile
===================

The top was started from synthesis on the new views and the new RTL (12
threads). Two things stopped it early:

* ``make -j2 signoff-tile top-final`` stopped at once. The top's ORFS make
  inherited the job server and looked for ``2_1_floorplan.sdc``, which no rule
  names, before the floorplan step had written it. Both levels now call ORFS
  with ``-j1`` (commit c15355d).
* Global route stopped on the new guard (run ``sce_top_grt_7``)::

     [INFO FLW-0970] Clock branches on global-route parasitics at the end: ... membrane macros 5, -1, -5, 2, 14, 35, -0, -8, -7, 42, -5, 2, -7, 11, 0, -6 ps.
     [ERROR FLW-0978] Membrane macro leads outside 100 +/- 40 ps, the tile's mem_ port budgets: u_membrane_3/macro 58 ps.

  The tree had built the membrane leads at 83 to 106 ps on its placement
  estimate, and global route read two branches 35 and 42 ps later. The
  balance can only pad an early branch. The tree now aims the membrane macros
  130 ps ahead (``TOP_MEMBRANE_TREE_CLOCK_LEAD``), and global route pads them
  back (commit 7ad6595). The run was started again from the tree stage.
