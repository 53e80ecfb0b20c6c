==========================================
Top ECO with the port registers re-clocked
==========================================

The routed top of run ``sce_top_route_5`` (commit 240b553) is again the
starting point, as for run ``sce_top_eco_5``. That ECO ended at setup
-170.4 ps and port register skew 90 ps at SS and 61 ps at FF in sign-off,
because the stream registers were clocked late at FF. This run fixes their
clocks inside the ECO (``flow/sce_top/port_clock.tcl``), before the repair,
and gives the repair placement estimates on the nets that it makes.

Why the port registers fall behind at FF
========================================

A flow session of the routed top (the flow's SPEF, both corners, sign-off's
mean from ``/opt/signoff/sdc.tcl``, scratch script under ``build/analysis``)
traced the clock path of each of the 228 port registers. Offsets are from
the register mean (881.2 ps at SS, 568.0 ps at FF), in ps, SS / FF:

===============================================  ==================  ==================
Stage on the receiver's path                     Output offset       Stage delay
===============================================  ==================  ==================
``clock_tree_split_buffer_88`` (476, 213)        -317.5 / -206.0
``clkbuf_2_3_0_clk_regs`` (451, 148), 36 fF      -217.0 / -124.4     100 / 82
``clkbuf_2_3_1_clk_regs`` (451, 213)             -129.5 / -55.8      88 / 69
``clkbuf_4_14_0_clk_regs``                       -51.4 / -4.3
``clock_tree_split_buffer_15``, 24 leaves        -8.1 / +17.9        43 / 22
leaf buffers, receiver registers                 +31 to +42 /
                                                 +41 to +54
===============================================  ==================  ==================

Two stages of the receiver's path are wire: 100 and 88 ps at SS keep 82 and
69 ps at FF, where a buffer driving a buffer takes 15.6 ps at SS and 9.5 ps
at FF. The tree was balanced at SS, so this branch, with more wire than the
average path, sits behind the mean at FF. The output list hangs on one net,
``clock_tree_split_buffer_22``, whose 24 leaves spread over 55 um and read
-17 to +20 ps at SS and +14 to +51 ps at FF. The error and overflow flags of
``u_sequencer`` sat on an early leaf (-102.7 / -62.9 ps) and the strobe on a
late one (+32.5 / +51.2 ps).

The port budgets count from a register at the mean, and the SDC derates
every clock path by 5% either way with no common path to credit on a port
path, so a register at the mean already needs about 57 ps of data delay on
an input at FF before its hold time and uncertainty. Each ps that the
register sits behind the mean at FF adds to that, and the flow had put six
to seven BUFx2 on each stream input to pay it (``s_axis_tdata[9]``: -38.5 ps
of hold at FF on the routed top with six of them).

What the ECO now does
=====================

``flow/sce_top/port_clock.tcl``, called from ``flow/sce_top/eco.tcl`` before
the repair (settings ``TOP_ECO_PORT_*`` in ``flow/sce_top/config.mk``):

- ``repeat_outputs``: each ``scan_out`` port whose driver stood over 80 um
  from its pin gets BUFx6f repeaters (46), since repair_design had left
  those wires at 460 ps of slew.
- ``branch``, mode ``head``: the nearest common tree buffer of a register
  group is fed from an earlier buffer of the same tree through a chain of
  the tree's own BUFx12f. The tap and the length are chosen from the
  measured arrivals for a goal at SS and at FF, the chain is built, every
  net gets its wire estimate, and the length is corrected once with the
  chain's own delay per buffer.
- ``branch``, mode ``leaves``: the group's own leaf buffers are fed from new
  buffers beside them at the end of such a chain, which leaves out the wire
  between the common buffer and the leaves.
- ``reclock``: a register is clocked from the leaf within 60 um whose
  arrival is nearest a goal at both corners.
- The flow's hold buffers on the input ports' paths (``hold*`` in the chain
  of single-load buffers from each of ``s_axis_*``, ``m_axis_tready`` and
  ``step_start``) are taken out, 384 of them, so that hold repair adds what
  the new clocks need.
- ``clock_leaves.tcl`` gives a clock sink that is still over 40 um from its
  leaf buffer, with no leaf of its root within 20 um, a copy of that leaf
  buffer beside it (14 sinks).

Parasitics: every net gets a placement estimate and the SPEF is read over it
again, and the nets that the ECO's edits changed are estimated once more, so
the repair sees the wires of the nets that it makes; the last ECO sized its
hold buffers with no wire on their nets (EST-0027). This is redone after each
edit, since with placement parasitics set the resizer stops on a net that a
script changed (EST-0104). The setup repair runs with
``-skip_buffer_removal``, since its first buffer removal stopped in the
incremental global route (GRT-0703). The hold buffers are ``dont_touch``
through the last setup repair, and a hold repair with no setup allowance
follows it.

Clock results of commit 8702ef7, by the ECO's own timing with every net
estimated (ps from the register mean, SS / FF; run log of ``make
top-eco-run``, FLW-0982 to FLW-0985):

==========================================  ==================  ====================
Group                                       Before              After
==========================================  ==================  ====================
receiver, 149 registers under               +37.5 / +48.0       +22.4 / +3.5
``clock_tree_split_buffer_15`` (head)       (mean)              (16 buffers from
                                                                ``clkbuf_1_1_3``,
                                                                17.0 / 10.5 ps each)
output list, 70 port registers on 5 leaf    +22.3 / +54.3       +34.2 / +21.1
buffers (leaves, one cluster buffer)        (mean)              (21 buffers from
                                                                ``clkbuf_regs_0_clk``,
                                                                20.1 / 12.7 ps each)
``step_error``, ``step_overflow``           -99.3 / -56.9,      -23.6 / +15.2
                                            -96.2 / -54.7       (``clkbuf_leaf_82``)
``strobe``                                  +40.5 / +60.5       +21.1 / +1.0
                                                                (``clkbuf_leaf_97``)
==========================================  ==================  ====================

The chains' buffers take 17 to 20 ps at SS and 10.5 to 12.7 ps at FF with
their wires, against 15.6 and 9.5 ps for the tree's delay chain, so the
chosen length misses its goal by 7 to 36 ps and the one correction aims at
the worse corner. The output list's chain starts near the clock pin, so its
registers share less of the tree with the encoder that feeds them, and the 5%
derates then cost those paths a few more ps.

Versions tried
==============

Each figure is the ECO's own timing at the end of its repair (flow SPEF for
unchanged nets, placement estimates for the rest), before any route:

==================================  ========================================  ==========  ==========
Version                             What it showed                            Setup WNS   Hold WNS
==================================  ========================================  ==========  ==========
flags and strobe placed beside      the buffers of their paths stayed on the  -88.1 ps    -28.9 ps
their pins                          old route; paths ran there and back
commit 9e0c2f3 (branches timed      output list chain of 41 buffers timed     +0.3 ps     -24.9 ps
without wires)                      with no wire: its registers about 60 ps
                                    later than measured; the last setup
                                    repair swapped hold buffers to SLVT
branches timed with wires, output   output registers +31.8 / +38.6 ps; the    -94.4 ps    +0.3 ps
list by mode head                   m_axis_tready paths cannot carry the
                                    hold buffers for that
commit 8702ef7 (output list by      receiver +22.4 / +3.5 ps, output port     -5.1 ps     +0.3 ps
mode leaves)                        registers +34.2 / +21.1 ps, flags
                                    -23.6 / +15.2 ps, strobe +21.1 / +1.0 ps
==================================  ========================================  ==========  ==========

Commit 9e0c2f3 was routed for 70 minutes and stopped for the trial that
followed, with no database. Commit 8702ef7 repeats its trial exactly in the
make run (``make top-eco-run``): 1,692 hold buffers where the last ECO put
10,988, 9,889 new or resized cells legalized, and all 51,486 signal nets
routed again.

What its repair leaves, by its own timing: setup -5.1 ps on
``u_receiver/head_beat[28]`` and 16 nets over the slew limit, among them
encoder nets driven by the placement's buffers (up to 358 ps at SS) and the
inputs of output list leaf buffers on ``clock_tree_split_buffer_22`` (214 ps),
which repair_design does not change.

Route and final report
======================

The route of commit 8702ef7 ended with no violation after its eighth
(stubborn tiles) iteration; the flow's final report of the ECO variant,
after leakage recovery::

   leakage recovery after: setup WNS -78.60, hold WNS -23.34, slew violations 152, capacitance violations 0
   leakage recovery after: 60077 cells: RVT 54763 (91.2%) LVT 4888 (8.1%) SLVT 426 (0.7%)

=================================  ==============  ==============  ==============
Figure (flow final report)         Before the ECO  ECO of eco_5    This ECO
=================================  ==============  ==============  ==============
setup WNS at SS                    -79.7 ps        -169.8 ps       -78.6 ps
hold WNS                           -104.4 ps       -21.0 ps        -23.3 ps
slew misses                        192             199             152
own cells, RVT / SLVT              89.1% / 0.7%    91.0% / 1.1%    91.2% / 0.7%
=================================  ==============  ==============  ==============

The worst setup path is still a stream input, ``s_axis_tdata[28]`` to
``u_receiver/head_beat[28]``, through eleven BUFx2 hold buffers: three left
from the flow after logic (not in the single-load chain from the port, so
not taken out) and eight from this ECO, 30 to 45 ps each at SS with their
routed wires where the placement estimate had them shorter. The receiver's
clock sits +22 ps behind the mean at SS here, not the +15 aimed at.

Sign-off
========

``signoff run signoff/sce_top.toml -j 9 --record`` on this database, started
at 11:44 on 2026-12-23 (lines as the tool gave them, shortened)::

   OPEN  clocks       8 of 10 items passed
           fail slew/func/TT: 61.864 ps (at most 60), u_encoder/g_buffer[0].g_word[3].chunk[183]$_DFF_P_/CLK; 1 of 7126 pins over
   OPEN  slack        31 of 36 items passed
           fail setup/func/SS: -0.083389 ns, s_axis_tdata[28] to u_receiver/head_beat[28]$_DFFE_PP_/D; 140 of 23955 endpoints miss
           fail hold/func/SS: -0.007485 ns, u_gather/read_address[4]$_DFFE_PP_/QN to u_receiver/pack_data[7]$_DFFE_PP_/SI; 5 of 23954 endpoints miss
           fail hold/func/FF: -0.023342 ns, u_output_list/m_axis_tkeep[6]$_SDFFE_PN0P_/QN to u_output_list/prefetch_data[2][10]$_DFFE_PP_/SI; 145 of 23954 endpoints miss
   OPEN  electrical   13 of 19 items passed
           fail slew/func/SS: 152 pins over; worst u_encoder/wire29212/A 0.4034 ns, u_encoder/place26163/A 0.3543 ns
   FAIL  parasitics   0 of 3 items passed
           fail SS: 64 of 69147 loaded nets have no or partial parasitics (unrouted or open?): scan_out[19], scan_out[18], ...
   ERROR power        the parasitics do not fit the layout (net scan_out\[22\]_repeater_237420 not found)
   FAIL  gatesim      20 of 21 items passed
           fail pending/*: nothing fails under the pending row sce_top:gatesim: remove the row

Every port register skew item of ``clocks`` passes. ``lock``, ``size``, ``placement``, ``structure``, ``design``,
``bench``, ``equiv``, ``coverage``, ``crossings``, ``grid``, ``corners``,
``macros``, ``exceptions``, ``constrained``, ``sdc``, ``lvs``, ``mutants``,
``rtl`` and ``routing`` pass. The repeaters' names carried the port's
brackets (``scan_out[22]_repeater_N``), and sign-off's extraction left their
nets without parasitics, which also stopped ``power`` and ``ir``; the names
are fixed in ``port_clock.tcl`` for the next route. The gate-level
simulation now passes in a full run, so its pending row went.

The run ended (44 minutes of DRC)::

   PASS  drc          3 of 3 items passed, 2620 s
           note: the deck ran on 658 of the die's 3290 windows; --seed draws others
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row sce_top:levels: remove the row
   SIGNOFF FAIL sce_top (not signed off): 21 passed; failed: gatesim, power, ir, parasitics, levels; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

So the top now finds the tile's passing run on the same GDS and RTL, and its
pending row went as well. ``runs/signoff.csv`` took the run's 13 figures.

The project's own checks on this netlist: the scan shift simulation passes
on all 36 chains (128 bits each), the four-state reset check passes, and the
Vt mix of the top's own cells is RVT 91.2%, SLVT 0.7% (30.50 uW at TT in
standard cells). Flat timing with both levels' flow SPEF
(``scripts/flat_timing.sh``, one job)::

   flat_timing: FAIL func SS: setup WNS -71.4 ps on 105 endpoints; hold WNS -7.5 ps on 5 endpoints
   flat_timing: FAIL shift SS: hold WNS -7.5 ps on 5 endpoints
   flat_timing: FAIL func FF: hold WNS -23.3 ps on 176 endpoints
   flat_timing: FAIL shift FF: hold WNS -23.3 ps on 176 endpoints

Next
====

1. Route the ECO again with the repeater names fixed, and judge it with a
   full ``signoff`` run.
2. The setup miss on ``u_receiver/head_beat[28]`` (-5.1 ps by the ECO's own
   timing): the receiver sits at +22.4 ps at SS, against a goal of +15; the
   chain's length correction should use the measured delay per buffer
   before it chooses the first length.
3. Hold at FF on the output list's scan paths (145 endpoints, -23.3 ps):
   the output list's port leaves now sit about 20 ps earlier at FF than the
   rest of the output list, which feeds their scan inputs. A lockup latch or
   hold buffers on those joins, or the whole output list on the branch.
4. Slew: the encoder nets that the placement buffered (up to 358 ps at SS)
   and the inputs of the output list's leaf buffers on
   ``clock_tree_split_buffer_22`` (214 ps) need repeaters or a split of that
   clock net; repair_design leaves them.
5. The release run: a clean checkout at the final commit. A clone of commit
   b3c55aa with an empty build folder rebuilt the tile bit for bit (same
   ``6_final.v``, ``6_final.def`` and views as the working build) and the top
   to global route with the same ``5_1_grt.odb`` (sha1 ff02c368eb...), so the
   stamped stages reproduce; its route, ECO and sign-off are still to run.
