=========================================
Hand-off views of the last routed top
=========================================

``make handoff`` wrote the hand-off set of both levels from the last routed
top (run ``sce_top_route``, commit 3dfb78a) and the tile of run
``sce_tile_recovery``, with the view writers of commit 7eeac5e, and each view
was read back once: the LEF and the Liberty into OpenROAD and OpenSTA with
the top's netlist, and the Liberty's arcs on the ports compared with the
routed top timed in the same tool.

The build machine of that run was replaced before its logs were copied, so
this record keeps only the figures that the integration notes took from it:

======================================  =====================================
Figure                                  Value
======================================  =====================================
mean register arrival from ``clk``      708 ps at SS, 548 at TT, 460 at FF
earliest / latest register              578 / 884, 443 / 711, 368 / 617 ps
setup and hold checks, view against     within 0.1 ps on the inputs compared
the routed top
clock-to-output, derated, setup         within 2.2 ps
hold at an output, view against top     up to 43 ps too good at SS, 29 at TT,
                                        22 at FF (only the latest arc)
======================================  =====================================

The top's view now carries an earliest and a latest clock-to-output arc as
the tile's does (commit 286ad99), which should remove the last row. That and
the rest are to be measured again on the rebuilt top; until then these
figures are not backed by a log in the project.

Hand-off views of the ECO database
==================================

``make handoff handoff-readback`` (two jobs) wrote both levels' sets from the
top's ECO database (commit 4751385, run ``sce_top_eco_5``) and the tile of
run ``sce_tile_rebuild_2``. The top's sessions took sign-off's SPEF, which was
newer than the database. The read-back first failed on every figure by about
the insertion delay, because it timed the view with an ideal clock, with
which OpenSTA takes the view's clock tree path off every arc. With the clock
propagated (commit b36f758) it passes at each corner::

   view_readback: PASS, 916 figures compared, 0 beyond 1.0 ps or unmatched

===========  =====================  =====================  =====================
Figure       SS                     TT                     FF
===========  =====================  =====================  =====================
setup        -0.37 (m_axis_tready)  -0.38 (m_axis_tready)  -0.40 (m_axis_tready)
hold         +0.24 (scan_in[18])    +0.25 (m_axis_tready)  +0.27 (m_axis_tready)
late c-to-q  -0.05                  -0.04                  -0.04
early c-to-q -0.02                  -0.02                  -0.03
===========  =====================  =====================  =====================

(largest difference in ps, view less routed top). The LEF reads back as a
699.030 x 466.020 um block with 231 signal pins (156 shapes on M4, 75 on
M5), 226 VDD and 225 VSS shapes on M9, and two obstruction rectangles, the
L, on every layer. OpenROAD warns that the ``OVERLAP`` layer is not in the
ASAP7 technology LEF (ODB-0176) and drops those shapes. No other tool read
the views. The timing reports equal sign-off's figures (setup -170.4 ps on
251 endpoints at SS).
