=========================
Top clock tree, second go
=========================

The first tree (run ``sce_top_cts``) put the tiles, the SRAMs and the clock
gates on the builder's macro tree, spread the registers' clock over 400 ps
and left hold at -146 ps after 22,152 hold buffers. These runs rebuilt it on
the floorplan with the hub region (run record ``sce_top_hub``). Figures are at
SS with placement parasitics unless marked FF.

Tiles on the builder's tree
===========================

With the encoder of commit 668cd85 and the SRAMs hung on their tiles' clock
nets, the builder again balanced the registers against the tiles' insertion
delay with 180 delay buffers::

   [INFO CTS-0011]  Clock net "clk" for macros has 159 sinks.
   [INFO CTS-0036]  inserted 180 delay buffers

========================  ====================
Figure                    Value
========================  ====================
register clock arrival    732 to 1,120 ps (mean 903)
clock gate arrival        584 to 848 ps
tile clock pins           615 to 881 ps
========================  ====================

Repair stopped at its buffer limit with setup at -238.9 ps on the encoder's
clock gate enables and hold at -265.6 ps on membrane macro inputs::

   final |  3 |  13003 |  0 |  +0.6% | -265.616 | -275872.719 | u_membrane_9/macro/wd_in[133]
   [ERROR RSZ-0060] Max buffer count reached.

The enable path ran from the output list's ``write_ready`` through the ready
of every encoder stage to ``scan_take`` and the eight row buffer gates, over
1,000 ps of logic against a gate clocked 550 ps before the launching flop::

   u_output_list/write_ready$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)      1064.3
   u_encoder/g_buffer[1].g_word[1].u_gate/latch_gate/ENA (ICGx1_ASAP7_75t_R)  2077.6
                                                                     -763.4   slack (VIOLATED)

The membrane macro's clock pin hung on its tile's net 170 um from the tile's
pin, with 1,230 ps of slew at FF.

Fixes
=====

- The encoder's window stage has a skid register, so a take waits only for
  that register to be empty (``rtl/sce_encoder.v``). The bench passes all nine
  runs with ``bench_timestep_cycles`` unchanged at 6,235.
- The tree is built for the top's own registers and clock gates alone. Without
  the tiles the builder added 64 delay buffers instead of 180 and the register
  mean fell from 903 to 633 ps.
- Every tile, membrane macro and list macro gets its own branch: a stub buffer
  beside a tree buffer, a wire buffered by ``repair_clock_nets`` and a local
  buffer at the pin (``flow/sce_top/cts_repair.tcl``). Hung straight on tree
  nets, as first tried, the long wires slowed those nets' own registers.
- The register tree behind the root chain is delayed by eight buffers, so that
  the tile branches, which must lead the registers by the tiles' 254 ps, can
  be taken from the early root chain. Without it the far tiles came 150 to
  190 ps late.
- A branch aims 40 ps early and is padded with delay buffers to its target,
  because padding is exact and a late branch can only be rebuilt.

Branches
========

The stage prints each branch against its target. The register mean is
716.2 ps and the tiles' insertion 253.9 ps::

   [INFO FLW-0957] 16 clock branches, 0 rebuilt, 16 padded.
   [INFO FLW-0957] 22 clock branches, 1 rebuilt, 4 padded.

=====================================  ===============  ================
Branch                                 Target           Result
=====================================  ===============  ================
tile registers against the mean        0 ps             +21 to +44 ps
membrane macro lead on its tile        100 ps           49 to 100 ps
list macros against the mean           -60 ps           -40 to -99 ps
=====================================  ===============  ================

Repair
======

Setup repaired to zero first left hold repair almost no room: it placed 33
buffers for 2,562 failing endpoints (RSZ-0064), because each buffer slows the
other loads of a driver that has no setup slack left. Most of those endpoints
are scan inputs and the fire returns from the tiles. Setup is now repaired to
a margin of 20 ps, hold with ``-allow_setup_violations``, and setup again::

   final |  2 |  6129 |  0 |  +0.3% |  5.005 |  0.000 | u_encoder/g_buffer[0].g_word[1].chunk[154]$_DFF_P_/SI
   [INFO FLW-0953] Repair after the tree added 6170 cells.

=====================================  =========  =========  ===========
Run                                    WNS (ps)   Hold (ps)  Hold buffers
=====================================  =========  =========  ===========
tiles on the builder's tree            -238.9     -265.6     13,003
own branches, setup repaired to zero   +1.8       -80.2      33
own branches, setup margin first       +4.5       +5.0       6,129
=====================================  =========  =========  ===========

The last row is FLOW_VARIANT ``pass2`` of the top, whose tree stage was copied
into the base variant for routing. The hold figure is the repair's own, at
both corners with placement parasitics. Skew at the port registers was not
measured at this stage.
