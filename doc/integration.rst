===========================
Novara-SCE chip integration
===========================

``sce_top`` is one L-shaped ASAP7 hard macro, and the chip places three of
them, one for each convolution layer. Each copy takes its input stream from a
spike router that stands in the macro's notch and sends its output stream
across the die to the next layer's engine. Everything here describes one copy.

Unless a row names another run, the figures come from the top's final
database (the swap stage's, run ``sce_top_swap_1``, built from the content of
commit f5d3bcf), its ``signoff`` run and the read-back of its hand-off views
(``make handoff handoff-readback`` on that database).

Outline and notch
=================

The macro is a bounding box of 3:2 with a notch of 40% of its width by 45% of
its height at the top right. The origin is the bottom left corner.

==============================  ======================
Figure                          Value
==============================  ======================
bounding box W x H              699.030 x 466.020 um
notch W x H                     279.612 x 209.790 um
inner corner of the notch       (419.418, 256.230) um
area of the L                   267,102 um2
==============================  ======================

The LEF states ``SIZE`` as the bounding box, because LEF has no other outline.
Its obstructions cover the L alone, on the cell layers and on M1 to M9, so the
notch is free on every layer for the spike router and its wires. The same two
rectangles stand on the ``OVERLAP`` layer, which LEF 5.8 defines for the
footprint of a rectilinear macro. The ``Pad`` layer is not obstructed, so the
chip can reach the M9 supply pins from above. The GDS draws nothing in the
notch, and the Liberty view gives the area of the L.

Note that the ASAP7 technology LEF has the ``OVERLAP`` layer commented out.
OpenROAD then warns (ODB-0176) and drops those shapes, and its legalizer moves
cells out of the whole bounding box. With ``LAYER OVERLAP TYPE OVERLAP`` in
the chip's technology LEF, the legalizer keeps cells in the notch, but
``cut_rows`` still takes the bounding box, so the chip must make the notch's
rows itself, and ``check_placement`` flags the macro's padding (DPL-0011). A
flow that honours ``OVERLAP`` needs none of this.

Pins
====

Every signal pin is a 0.024 x 0.3 um shape on the edge, at a pitch of
0.144 um within a group. The positions below are those of run
``sce_top_route``, and the LEF gives each pin exactly.

===========================================  ===========  =====  ===========================
Pins                                         Edge         Layer  Position (um)
===========================================  ===========  =====  ===========================
``rst_n``, ``step_*``, ``scan_en``           west         M4     y = 244.320 to 245.184
``clk``                                      west         M4     y = 249.936
``scan_in[35:0]``                            west         M4     y = 245.328 to 250.512
``scan_out[35:0]``                           west         M4     y = 250.656 to 255.696
``s_axis_*``                                 notch, west  M4     x = 419.418,
                                                                 y = 258.192 to 268.992
``m_axis_*``                                 south        M5     x = 669.120 to 679.776
``VDD``, ``VSS``                             over the L   M9     straps across the L
===========================================  ===========  =====  ===========================

The signals are described in the interface specification (Top ports). The
input stream enters just above the inner corner, where the spike router abuts
the notch, and the output stream leaves at the east end of the south edge.

Power
=====

The supply pins are the straps of the macro's own mesh on M9, 0.544 um wide
(the widest M7 landing that M7.W.2 allows under their via stacks), with VDD
and VSS alternating every 2.16 um, each net repeating every 4.32 um, over the
whole L (the top's grid script, ``flow/sce_top/pdn.tcl``). The chip connects to them from ``Pad`` through V9, and
its own M9 must stay off the L, which is obstructed there. The macro has no
other supply pin and a single supply domain.

The specification allows 3% of static drop on each rail. It gives the tile 1%
and the top 2%, which leaves the chip nothing, so the chip's share must come
out of what the macro leaves in practice. The drops of the two levels add, so
the chip is left 3% less the tile's and the top's drop on each rail.

==================================  ==============  ==================
Figure                              Value           Run
==================================  ==============  ==================
static drop in the tile, VDD / VSS  0.64% / 0.83%   ``sce_tile_budgets``
static drop in the top, VDD / VSS   0.88% / 0.86%   ``sce_top_swap_1``
left for the chip, VDD / VSS        1.48% / 1.31%
workload power at TT                246 mW          ``sce_top_swap_1``
leakage at TT                       3.14 mW         ``sce_top_swap_1``,
                                                    ``sce_tile_budgets``
==================================  ==============  ==================

The top's drop and the power rest on 1.5 mW for each membrane macro and
0.6 mW for each list macro, as the specification sets them, so they are
estimates. The leakage is the top's own cells (21.9 uW after leakage
recovery, the hand-off's Vt report), 16 tiles of 17.4 uW (run
``sce_tile_budgets``) and the SRAMs' 2,836 uW from their typical views.

Clock
=====

There is one clock, ``clk``, at 943 ps in function mode and 10 ns in scan
shift. The macro's port budgets count from the mean clock arrival at its own
registers, so the chip's tree must reach ``clk`` early enough that this mean
lines up with the chip's registers that talk to the macro. The chip should
take the macro's insertion delay as that mean:

======  ==========================  ==========================
Corner  Mean register arrival       Earliest / latest register
        from the pin                from the pin
======  ==========================  ==========================
SS      734 ps                      629 / 812 ps
TT      562 ps                      478 / 624 ps
FF      467 ps                      395 / 522 ps
======  ==========================  ==========================

The figures are timed over the top's 7,126 registers from the ``clk`` port,
with the driving cell that the constraints put on it and sign-off's
parasitics, in the hand-off's timing reports of the final database. The
register tree carries delay buffers in front of each clock gate
(specification, Clock tree). The Liberty views' clock tree path gives the
same insertion to the chip's timer.

Before the chip's tree is built, OpenSTA takes the Liberty's clock tree path
off every arc of the macro (``macro clock tree delay`` in its reports), as if
the macro's registers were clocked at the ideal edge like the chip's. Once the
clock is propagated, the arcs count from the ``clk`` pin.

Reset
=====

``rst_n`` is asynchronous at the pin and meets a two-flop synchronizer, so the
chip can drive it from any clock domain or none. Inside the macro its route to
the synchronizer is held to one period (943 ps), whatever the clock latency,
and it has no hold requirement. The clock must run during reset, and
``rst_n`` must stay low for at least 8 cycles. After release the sequence is the
one in the interface specification (Reset), where cycle 1 is the cycle after
the first rising edge that samples ``rst_n`` high:

=====  ======================================================================
Cycle  Event
=====  ======================================================================
3      the top's logic leaves reset
4      ``s_axis_tready`` is first high, so a spike beat or a strobe can be
       taken, and the tiles' input registers leave reset
5      the rest of each tile leaves reset, behind the tile's own reset
       register
304    last cycle with ``step_busy`` high, at the end of the membrane clear
306    first cycle in which a configuration beat beyond the two in the skid
       buffer can be taken
=====  ======================================================================

The interface specification (Reset) also gives the cycles in which the ports
stop after ``rst_n`` falls. A reset cuts a packet in flight on either stream
without TLAST. Both streams take ``rst_n`` as their AXI4-Stream reset, so the
chip must reset the spike router and the next layer's engine with this engine. The four-state reset check of the rebuilt
tile (run ``sce_tile_reset``) sends the membrane clear in the first cycle out
of reset and checks all 256 words.

Scan
====

All 36 chains shift at 100 MHz with ``scan_en`` high, and ``scan_en`` must be
low in function mode. It is a static mode pin. Both modes hold it constant by
case analysis, at the tile and at the top, so no sign-off run and no hand-off
view times it. The flow repairs its net for ten function-mode cycles (9.4 ns),
so the chip must change it only while ``clk`` is stopped, at least 10 ns after
the last rising edge and before the next. Capture at the function clock is not
constrained. The chip's scan controller drives ``scan_en`` and every
``scan_in`` bit and reads every ``scan_out`` bit, all on the west edge.

=====================  ======  =========================================  ==================
Ports                  Chains  Flops in each                              Run
=====================  ======  =========================================  ==================
``scan_in[31:0]``      32      2,168 or 2,170 (two tile chains joined)    ``sce_top_route_5``
``scan_in[35:32]``     4       1,782, 1,782, 1,782 and 1,780 (top's own)  ``sce_top_route_5``
=====================  ======  =========================================  ==================

Each tile has four chains of 1,085, 1,085, 1,085 and 1,084 flops (run
``sce_tile_reset``), and the top's RTL joins the chains of two neighbouring
tiles on each of the first 32 ports. ASAP7's scan flop has only an inverted output, so every
flop inverts the chain's data, and a chain of odd length gives its data back
inverted. The chain order is the stitched netlist's. The shift simulation
passes 128 bits through every chain of the routed netlist (run
``sce_top_signoff``).

Port budgets, drivers and loads
===============================

The budgets are the specification's, and the macro's constraints time them
from the mean clock arrival at its registers. A maximum is the time that the
chip may use outside the macro in one period (before the pin for an input,
after it for an output), and a minimum of 0 means that the macro meets hold
with nothing outside.

=============================================  ===  ==========  ==========  ==================
Ports                                          Dir  Max (ps)    Min (ps)    Driver or load
=============================================  ===  ==========  ==========  ==================
``s_axis_tdata``, ``tkeep``, ``tvalid``,       in   380         0           BUFx4_ASAP7_75t_R
``tlast``, ``tuser``
``s_axis_tready``                              out  380         0           10 fF
``m_axis_tdata``, ``tkeep``, ``tvalid``,       out  470         0           20 fF
``tlast``
``m_axis_tready``                              in   470         0           BUFx4_ASAP7_75t_R
``step_start``                                 in   420         0           BUFx4_ASAP7_75t_R
``step_busy``, ``step_done``,                  out  420         0           10 fF
``step_overflow``, ``step_error``
``scan_in``                                    in   350         0           BUFx4_ASAP7_75t_R
``scan_en``                                    in   none        none        BUFx4_ASAP7_75t_R
``scan_out``                                   out  350         0           10 fF
``rst_n``                                      in   none        none        BUFx4_ASAP7_75t_R
=============================================  ===  ==========  ==========  ==================

``scan_in`` and ``scan_out`` carry no data in function mode and are timed in
shift mode alone. ``scan_en`` is a static mode pin (see Scan), and ``rst_n``
is asynchronous (see Reset). A weaker driver or a heavier load than the
table's comes out of the macro's side of the budget. The 20 fF on the output
stream stands for the next engine's first repeater about 100 um away.

Timing views
============

Each corner's Liberty view is written in a session of its own from the routed
top and its extracted parasitics, with no input driver. Its setup and hold
checks are timed again with the 5% OCV derates, which ``write_timing_model``
leaves out, and each output carries an earliest and a latest clock-to-output
arc, so that hold at an output is read from the earliest arrival. Every check
is for an ideal edge at the pin. The clock-to-output arcs carry no derate, so
the chip must derate the macro's cell like any other.

``make handoff-readback`` reads the LEF and each Liberty view back into
OpenROAD on their own, links the view in a wrapper and times every port at
one clock and one data slew, and compares each figure with the routed top
timed the same way. The chip must time the macro with a propagated clock.
With an ideal clock, OpenSTA takes the view's clock tree path off every arc,
and the read-back then differed by the insertion delay on every figure.
On the final database all 916 figures of each corner agree within 0.32 ps
(setup on ``scan_in[23]`` at TT), and the LEF reads back as a 699.030 x
466.020 um block with 231 signal pins on M4 and M5, the supply pins on M9
and two obstruction rectangles, the L, on every layer.

``rst_n`` has a setup check only, the one period that the macro's
constraints give its route to the synchronizer.

The SRAMs
=========

The membrane store and the list macros are the kit's ``fakeram7_256x256`` and
``fakeram_256x64``, whose Liberty views are typical only. The macro's timing
derates them by 10% at every corner, and every figure that rests on them
(read paths, power, leakage and IR drop) is an estimate. The kit has no
layout for them, so their cells in the GDS are empty, and the chip's DRC and
LVS can't see inside them.

Hand-off set
============

``make handoff`` writes the set under ``build/handoff``, one folder for each
level, with a manifest of checksums. The tile's set serves flat timing of the
chip with every tile expanded.

==========================================  =========================================
File                                        Contents
==========================================  =========================================
``LEVEL.gds``                               layout; the top's holds the 16 tiles
``LEVEL.lef``                               abstract
``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``  timing views, one corner each
``LEVEL.v``                                 routed netlist
``LEVEL.spef``                              extracted parasitics, for every corner
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``     constraints of each mode, as timed
``LEVEL_timing_MODE_CORNER.rpt``            setup and hold with the worst paths
``LEVEL_vt_final.txt``                      Vt mix and leakage at TT
``LEVEL_vt_before_recovery.txt``            the same before leakage recovery, where
                                            the flow still holds that database
==========================================  =========================================

ASAP7 has one RC rule set, so one SPEF serves every corner. It matches the
netlist net for net in OpenSTA. The SDCs are written from the timer, so that
their port budgets name the register that stands at the mean clock arrival at
SS and need no other file. The top's reports time the tiles through their
views, and ``make flat-timing`` times the top with every tile expanded.

What was not checked
====================

* The views were read by OpenROAD and OpenSTA only. No other tool has read
  the ``OVERLAP`` footprint or the views.
* The chip's own drop, its power grid and its tree have not been analysed
  with the macro in place.
* The LEF carries no antenna figures for the pins.
* The Liberty views carry no leakage. The Vt record gives it.
* Hold at the outputs and checks for real input edges, as above.
