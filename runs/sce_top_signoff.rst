=========================
Top sign-off, first run
=========================

``signoff run signoff/sce_top.toml -j 8`` ran every check on the routed top
of run ``sce_top_route`` (commit 3dfb78a configuration, with ``patience = 3``),
in modes ``func`` and ``shift`` at SS, TT and FF. It took 84 minutes, most of
them in DRC, and its verdict is SIGNOFF FAIL::

   SIGNOFF FAIL sce_top (not signed off): 22 passed; failed: equiv, rtl, crossings, drc, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The project's own checks ran beside it on the same netlist. Every miss is in
``signoff/pending``.

An earlier attempt on the same database stopped in every check that reads the
netlist, because clock pad nets shared their buffers' names (run record
``sce_top_route``). This is the run after the rename.

Checks
======

==============  ========  ==================================================
Check           Result    Figure or first failing item
==============  ========  ==================================================
lock, design    pass
bench           pass      9 runs; ``bench_timestep_cycles`` 6,235
coverage        pass
mutants         pass
gatesim         pass      18 of 18 (synthesized and final netlists)
size            pass      own cells only; the tiles are not counted
structure       pass
placement       pass
macros          pass      15 of 15
grid            pass
parasitics      pass
corners         pass      one RC rule set serves SS and FF
routing         pass      6 of 6
lvs             pass      metal and vias traced to the cells' pins
ir              pass      0.88% and 0.65% on the two rails, against 2%
power           pass      each tile counted with its own run (8.345 mW); SRAM power is an estimate
sdc             pass
constrained     pass
exceptions      pass
slack           fail      setup -39.1 ps at SS (112 endpoints); hold -44.8 ps at SS, -72.7 ps at TT, -89.8 ps at FF (958 endpoints)
electrical      fail      369 pins over the 150 ps slew limit at SS, worst 1.104 ns on encoder clock gate SE pins
clocks          fail      clock slew 219.7 ps at TT on 5 encoder row buffer clock pins (limit 60 ps)
equiv           fail      64 tile scan inputs differ from the synthesized netlist
rtl             fail      m_axis_tkeep bits 0, 2, 4, 7 and 1,645 encoder registers differ; 99 RTL registers have no partner
crossings       fail      32 unlisted crossings scan_in to tile scan inputs; the shift-mode rst_n entry matched nothing
drc             fail      2,635 markers of M7.W.2 (M7 over 640 nm wide in x) in 658 of 3,290 windows; 215,768 markers in 16 rules that stock blocks break too are not judged
levels          pass      the tile's own run says PASS on the same GDS and RTL
goals           pass      ``bench_timestep_cycles`` 6,235, at most 8,300
record          fail      no recorded figures for sce_top yet
==============  ========  ==================================================

The worst setup path runs from the column reset register of the broadcast to
a tile's ``rst_n``::

   fail setup/func/SS: -0.039075 ns (at least 0), u_broadcast/g_column[6].reset_n$_DFF_P_/QN to u_tile_12/rst_n; 112 of 23955 endpoints miss

The worst hold path runs from the fire data register of the broadcast to the
encoder's row buffer. Most hold misses are at FF, because the repair after the
tree worked on placement parasitics and the routed clock arrives differently.

The DRC markers all lie at the x positions of the 1.2 um M9 straps (for
example 416.80 um, inside the strap from 415.72 to 416.92 um), so the M6 to M9
via stacks of the top's grid are the likely source. The tile has no M9 and no
such marker.

Clock figures from the clocks check: the registers' mean clock arrival is
719 ps at SS, 555 ps at TT and 464 ps at FF; skew at the 227 port registers is
45.1 ps at SS (limit 47.15 ps); clock skew over all registers is 306 ps.
Power at TT on the workload is 243 mW, of which 227 mW is the tiles (each with
its own run) and the SRAMs (1.5 and 0.6 mW each from the specification), so it
is an estimate.

The slew misses come from one cloned driver of the scan enable that feeds the
encoder's clock gates, which no repair buffered after the tree. The RTL check
fails on the encoder. The gate-level bench passes every run on both netlists,
so the difference lies in states that the bench does not reach or in how the
check pairs registers that synthesis removed; the cause is not found yet.

Crossings and scan inputs
=========================

After the run, the crossing entries were changed: one ``other`` entry names
the scan data from ``scan_in`` into the tiles' scan inputs in mode ``func``,
and the shift-mode entry for ``rst_n`` is gone, since mode shift is not
searched. ``signoff run --only equiv,crossings`` on the same database then
passed crossings (4 of 4 items, and the pending row has been removed). Naming
the tiles' scan inputs under ``[[inserted]]`` was tried in the same run and
refused, because that key takes ports only::

   error run: [[inserted]] ports: u_tile_*/scan_in* matches no port of the final netlist

So equiv stays open until the RTL joins the tile chains in pairs as the
stitching does.

Project's own checks
====================

===============================  ========  ===========================================
Check                            Result    Figure
===============================  ========  ===========================================
scan shift, routed top netlist   pass      36 chains, 128 bits through each
four-state reset, routed top     pass      no control output unknown after reset
Vt mix at TT, own cells          pass      RVT 63.5%, LVT 26.2%, SLVT 10.3%
leakage at TT, own cells         record    81.3 uW, plus 2,835.8 uW in SRAMs (estimate)
flat timing, func at SS          fail      setup -83.9 ps (889 endpoints), hold -44.8 ps
flat timing, shift at SS         fail      hold -44.8 ps (212 endpoints)
flat timing, func at FF          fail      setup +164.1 ps; hold -89.8 ps (1,501 endpoints)
flat timing, shift at FF         fail      hold -89.8 ps (1,508 endpoints)
===============================  ========  ===========================================

Flat timing reads the routed top, every tile expanded from the tile's routed
netlist, and each level's SPEF from sign-off. Its worst path is the same column
reset register into a tile, here through the tile's own reset fan-out to its
threshold registers, which the tile's Liberty view does not show::

   Startpoint: u_broadcast/g_column[6].reset_n$_DFF_P_
   Endpoint: u_tile_12/threshold[1]$_SDFFE_PN1P_
                                -83.9   slack (VIOLATED)

Every loaded net was annotated in all four sessions, which took about 6 minutes
and 6.5 GB each.

Hand-off views
==============

``make top-views`` wrote the top's LEF and its Liberty at SS, TT and FF from
this database, each corner in a session of its own and with no input driver.
The LEF gives the bounding box (699.03 x 466.02 um), and how it marks the notch
free for the spike router was not checked. The flow's one SPEF leaves 89 nets of cloned clock gate
outputs unmatched (STA-1650), so those arcs rest on no parasitics. Neither view
has been read by a chip flow.
