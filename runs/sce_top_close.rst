=================================================================
Top: closing the fix stage (its first route and its second version)
=================================================================

The fix stage (``make top-fix``, ``flow/sce_top/fix.tcl``; run records
``sce_top_fix`` and ``sce_top_fix_route``) repairs on the ECO route's
parasitics and routes the nets it changes. This record covers its first
complete run on the top, what that route showed, the misses that its repair
had left by its own timing, and the second version of the stage that came
of them.

The first complete run
======================

``make top-fix TOP_CORES=12`` at commit 596eb68 (the stage of commit
9ade003) on the rebuilt ECO database. The repair repeated the earlier runs
exactly (setup -6.6 ps, hold +1.5 ps, no slew miss by its own timing; 95
surplus hold buffers out, 72 repeaters, 9 clock nets split, 1,287 hold
buffers, 1,738 cells legalized). 3,362 changed and 18,386 split-pin nets
were routed again (12 threads, up to 22.3 GB)::

   0th optimization iteration  13,227 violations
   1st                          1,321
   2nd                            958
   3rd                             39
   4th to 6th                   8, 6, 6
   7th (stubborn tiles)             0     Complete detail routing, no DRT-1231

So the incremental route with ``route_prep.tcl`` works on the top: for the
first time an incremental route of the top ended, with no violation. Its
final report, on its own extraction, read before leakage recovery::

   leakage recovery before: setup WNS -190.41, hold WNS -24.98, slew violations 52

A session of one corner on that database and extraction (function mode, SS)
gave 107 setup endpoints under 0 ps and 13 hold endpoints, all the setup
misses in two encoder words: ``u_encoder/g_buffer[0].g_word[1].chunk_filling``
to the word's ``chunk[*]`` registers (-190.4 to -52.6 ps), and two of
``g_word[3]``. The worst path runs through ``u_encoder/slew_repeater_3547168``
(141.8 ps) and ``u_encoder/place19701`` (211.3 ps). The repeater, one of the
stage's own, was to drive the far loads of ``place19704``'s net, two buffers
67 um from the driver. ``insert_buffer -net`` gave it every load of the net,
including ``place19701`` 8 um from the driver; it was to stand midway, inside
a hard macro, and legalization put it 31 um further off, 65 um from the
driver. ``place19701`` and its fan-out of 14 were then reached 65 um out and
73 um back. The stage's own timing had estimated those nets before
legalization. The run was stopped in its final report; it gave no database
for sign-off.

What the ECO database showed
============================

Read in sessions of one corner each on the rebuilt ECO database with its
SPEF and the function mode's SDC, as the hand-off's timing reports read
them (scratch scripts, not committed), and in a session that ran ``fix.tcl``
in its trial mode and then reported the paths that still missed.

Clock slew at TT. Of 10,462 clock input pins, register clock pins read at
most 35.7 ps at TT except one: ``u_encoder/g_buffer[0].g_word[3].chunk[183]``
at 61.9 ps. It is the one register clock pin of the whole top on a trunk net
of the tree, a net that also feeds leaf buffers: ``net28959``, driven by
``wire28968`` (a ``BUFx12f`` that repair_design had put on the clock net)
54 um away, with two leaf buffers of the same gated clock on it, the nearer
5.5 um from the register. The fix stage splits only clock nets over the
SDC's 150 ps slew limit, and this one is under it at SS.

Stream input setup. After the fix's repair the seven ends were
``m_axis_tready`` to six ``u_output_list/m_axis_tdata`` registers (-6.6 to
-2.5 ps) and ``s_axis_tvalid`` to ``u_receiver/head_beat[28]`` (-6.0 ps).
Three things make these paths tight:

- Port budgets count from the mean clock arrival, and the input delay is
  set on a reference register's clock pin. At SS the setup check takes that
  reference's late arrival (947.6 ps, with the 5% late derate) and the
  capture register's early one (824.5 ps for ``m_axis_tdata[55]``), with no
  reconvergence credit between the two. On a tree of some 900 ps at SS the
  5% derates cost about 90 ps of each such path.
- The data paths carry hold buffers on the trunk of each input's fan-out:
  ``hold40279`` on the ``m_axis_tready`` port net (47.5 ps at SS) and
  ``hold40281`` after its first gate (44.2 ps), four on ``s_axis_tvalid``
  before ``u_receiver/place18774``.
- The fix stage removes a surplus hold buffer only when every hold path
  through it keeps 5 ps at both corners (``TOP_FIX_HOLD_KEEP``). A buffer on
  the trunk of a fan-out stays when any one endpoint of that fan-out needs
  it, although the setup-critical endpoints had hold to spare
  (``s_axis_tvalid`` to ``head_beat[28]``: +40.4 ps at FF, +110.5 ps at SS).

The second version
==================

``fix.tcl`` and its settings (``flow/sce_top/rules.mk``):

1. Repeaters take only the loads of the driver's net that lie nearer to the
   repeater than to the driver (``insert_buffer -load_pins``), the farthest
   repeater first, so that the near loads stay on the driver; a repeater or
   clock copy that would stand in a hard macro goes just past the macro's
   nearest edge.
2. Register clock pins on trunk nets: each register clock pin on a clock net
   that also feeds leaf buffers (outputs named ``clknet_leaf_*``) moves to
   the nearest such leaf buffer of the same net, at most 20 um away
   (``TOP_FIX_CLOCK_NEAR``), with the other edits inside the incremental
   global route, so that its nets get new guides and placement estimates.
3. ``TOP_FIX_HOLD_KEEP = -20`` ps: a surplus hold buffer on a failing setup
   path goes even where another endpoint behind it then falls to -20 ps of
   hold, and the hold repair after it, which spends no setup, pads those
   endpoints on their own branches.
4. The copies that split a clock net take a free name, so that a second pass
   (``make top-close``, ``flow/sce_top/close.mk``, not part of ``make
   signoff``) can run the stage again on the fix route.
5. After legalization the legalized cells' nets are estimated again and the
   timing is reported (``after legalization``), which the first run lacked.

Trials on the ECO database
==========================

By the stage's own timing, with ``TOP_FIX_TRIAL=1`` (no route, no
database), on the rebuilt ECO database (3 threads, about 20 minutes each),
before the second version. The first row ran a scratch wrapper (commit
a2f6e44, since folded into ``fix.tcl`` as item 2) that moved the encoder
register's clock pin and then ran the stage unchanged:

================================  ===========  ==========  ======  =========================
Version                           Setup WNS    Hold WNS    Slew    Hold buffers
================================  ===========  ==========  ======  =========================
clock pin moved, keep 5 ps        -6.6 ps      +1.5 ps     0       95 removed, 1,309 added
keep 0 ps                         -6.0 ps      +1.5 ps     0       96 removed, 1,287 added
keep -20 ps                       +3.0 ps      +3.0 ps     0       98 removed, 1,288 added
================================  ===========  ==========  ======  =========================

The clock pin moved 5.3 um to
``clknet_leaf_14_u_encoder/g_buffer[0].g_word[3].chunk_clk``. The three more
buffers that keep -20 ps frees were what the seven ends needed; the hold
repair adds about as many hold buffers as before. These trials still had the
first version's repeaters, which its estimates before legalization did not
show as slow, so they say nothing about the encoder paths above.

Second run
==========

``make top-fix TOP_CORES=12`` at commit a981115 on the kept ECO database
(07:00 to 09:07). The repair, by the stage's own timing::

   [INFO FLW-0992] 98 surplus hold buffers on 67 paths that miss setup
   [INFO FLW-0994] 72 repeaters on long slow nets.
   [INFO FLW-0982] Clock sink u_encoder/g_buffer\[0\].g_word\[3\].chunk\[183\]$_DFF_P_ moved from
                   trunk net net28959 to clknet_leaf_14_u_encoder\/g_buffer\[0\].g_word\[3\].chunk_clk (5.3 um).
   [INFO FLW-0990] after the repair: setup WNS 3.0 ps, hold WNS 3.0 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0998] 1666 new or resized cells legalized.
   [INFO FLW-0990] after legalization: setup WNS 3.0 ps, hold WNS 3.0 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0999] Fix routes 3192 nets again.
   [INFO FLW-0954] 18414 of 67508 kept nets end on a pin away from its access point and are routed again.

The incremental route ended with no violation and no DRT-1231 (13,222,
1,232, 995, 63, then 2, 2 and 0 violations). The final report, on the flow's
own extraction::

   leakage recovery before: setup WNS -70.16, hold WNS -25.52, slew violations 51, capacitance violations 0
   leakage recovery before: 61628 cells: RVT 56288 (91.3%) LVT 4894 (7.9%) SLVT 446 (0.7%)
   leakage recovery after: setup WNS -70.16, hold WNS -25.52, slew violations 51, capacitance violations 0
   leakage recovery after: 61628 cells: RVT 56621 (91.9%) LVT 4674 (7.6%) SLVT 333 (0.5%)

Sessions of one corner on the routed database before recovery and that
extraction (function mode; scratch scripts):

- SS: setup -70.2 ps on 26 endpoints, hold -2.7 ps on 3. The stream input
  misses are gone. The worst path, ``u_receiver/map_rows_m1[5]`` to
  ``u_encoder/window_step_last``, runs through
  ``u_encoder/slew_repeater_4547178`` (163.2 ps, the wire into it included):
  the driver ``u_encoder/wire37454`` stands at y = 213.8 um, the load at
  141.2 um, and the repeater, which was to stand midway, at 148.5 um beside
  the load, with 32.1 fF of wire before it. The other setup misses are
  encoder words' ``chunk_filling`` fan-outs (-23.0 ps and less).
- FF: no setup miss; hold -25.5 ps on 318 endpoints, tile 13's
  ``mem_wdata`` into ``u_membrane_13/macro`` and the receiver's
  ``fill_data`` into ``u_spike_buffer/u_bank1_low``. The membrane SRAM's
  clock runs through ``u_membrane_13_clock_stub_repeater``, the stage's copy
  of the stub that was to stand midway on its single-load net; it drives
  34.9 fF, and the wire after it still takes 78.1 ps at FF, so the copy
  added a buffer's delay to the SRAM's clock without shortening its wire.

Both come from where the stage puts a repeater: a point midway that falls in
a hard macro moves to that macro's nearest edge, which can be the far end of
the wire. The estimates after legalization did not show it because a
placement estimate runs straight across the macro, where the routed wire
runs round it or on the lower layers.

Sign-off of the second run
==========================

``signoff run signoff/sce_top.toml -j 8 --record`` on the fix database,
with the project's own checks (``make -k checks-top flat-timing``) beside
it. The open items, as ``signoff`` printed them::

   OPEN  electrical   13 of 19 items passed
           fail slew/func/SS: 51 pins over; worst u_encoder/wire37456/A 0.2984 ns (at most 0.15)
   OPEN  slack        29 of 36 items passed
           fail setup/func/SS: -0.070163 ns (at least 0), u_receiver/map_rows_m1[5]$_SDFFE_PN1P_/QN to
                u_encoder/window_step_last$_DFFE_PP_/D; 26 of 23955 endpoints miss
           fail hold/func/SS: -0.002652 ns, u_receiver/fill_data[16]$_DFFE_PP_/QN to
                u_spike_buffer/u_bank1_low/macro/wd_in[16]; 3 of 23954 endpoints miss
           fail hold/func/TT: -0.013898 ns; 37 of 23954 endpoints miss
           fail hold/func/FF: -0.025519 ns, u_tile_13/mem_wdata[181] to u_membrane_13/macro/wd_in[181];
                318 of 23954 endpoints miss
   OPEN  clocks       9 of 10 items passed
           fail port_skew/func/SS/clk: 0.057622 ns (at most 0.04715), u_receiver/spare_beat[70]$_DFFE_PP_/CLK
                at 0.9357, mean 0.878; 119 of 227 port registers over

The clock slew at TT passes. ``lock``, ``size``, ``placement``,
``design``, ``equiv``, ``bench``, ``structure``, ``coverage``, ``grid``,
``parasitics``, ``corners``, ``crossings``, ``macros``, ``gatesim``,
``exceptions``, ``constrained``, ``sdc``, ``power``, ``mutants``, ``lvs``,
``ir``, ``rtl`` and ``routing`` pass. Own checks: scan shift passes on all
36 chains, the four-state reset check passes, Vt mix RVT 91.9% and SLVT
0.5% (29.47 uW of the top's own cells at TT), flat timing fails::

   mode   corner setup WNS   setup TNS failing  hold WNS    hold TNS failing
   func   SS         -70.2      -203.3      26      -2.7        -2.9       3
   shift  SS        8571.8         0.0       0      -2.7        -2.9       3
   func   FF         174.3         0.0       0     -26.3     -3607.5     365
   shift  FF        9027.4         0.0       0     -26.3     -3607.5     365

Hand-off of the fix database
============================

``make -j3 handoff handoff-readback`` at commit 6a81eec with the working
tree's documents edited (the manifest names the commit with ``-dirty``), from
the fix database and sign-off's SPEF: GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, SDC of both modes, timing reports and Vt records of both
levels. The read-back::

   view_readback: PASS, 916 figures compared, 0 beyond 1.0 ps or unmatched     (SS, TT and FF)
   setup  largest difference, view less routed: -0.32 ps at scan_in[18],fall  (TT; 0.31 ps at SS, 0.22 ps at FF)
   LEF sce_top: size 699.030 x 466.020 um, class BLOCK
   LEF signal pins: 231, shapes by layer: M4=156, M5=75

The hand-off's timing reports give the register clock arrival from the
``clk`` pin: mean 878.0 ps at SS (712.5 to 1,040.6), 673.7 ps at TT and
560.1 ps at FF, over 7,126 registers; setup -70.2 ps at SS and hold -25.5 ps
at FF in function mode, as ``signoff`` reads them.

The third version
=================

Read on the fix database of the second run (geometry of the routed nets, a
scratch script): 30 of the 51 slew pins at SS sat on nets about 65 um long
that cross a tile row (``u_tile_15``, ``u_tile_6``, ``u_tile_2``,
``u_tile_0``). The tiles obstruct M1 to M6, and the route took these nets
round the tile through the channel beside it, not over it on M7: 141 to 184
um of wire, mostly M2 to M4, and 190 to 298 ps of slew. The second version
had put the repeater at the tile's nearest edge, beside the driver or the
load, where it split nothing. ``fix.tcl`` now (commit 1e18e1f):

1. A repeater or clock copy whose point lies in a hard macro moves across
   the wire's direction to the nearer side of the macro (``channel_point``):
   half way along the detour, in the channel where the route goes. If that
   point is in a macro too, it goes to the first macro's nearest edge as
   before.
2. A repeater takes the loads that lie nearer to its point on the line than
   to the driver, not nearer to where it stands. (The first try of this
   version chose by where it stood; beside a tile the repeater is farther
   from the far load than the driver is, so it took nothing and 38 slew pins
   were left after the repair. That run was stopped after its repair.)
3. No clock copy on a net that feeds a port register branch
   (``*_port_clock_*``): ``clock_tree_split_net_88`` is left unsplit
   (``FLW-0949``), and its two loads keep their slew.

Third run
=========

``make top-fix TOP_CORES=12`` at commit 1e18e1f on the kept ECO database
(14:09 to 16:01, 1 h 52 min; the detailed route peaked at 19.9 GB). The
repair, by the stage's own timing::

   [INFO FLW-0994] 72 repeaters on long slow nets.
   [INFO FLW-0995] 98 surplus hold buffers removed.
   [WARNING FLW-0949] Clock net clock_tree_split_net_88 is over the slew limit but its driver's
                      input net feeds a port register branch; not split.
   [INFO FLW-0988] 8 clock nets over the slew limit split.
   [INFO FLW-0990] after the edits: setup WNS -57.0 ps, hold WNS -34.3 ps, 47 slew and 0 capacitance violations
   [INFO FLW-0990] after the repair: setup WNS 3.1 ps, hold WNS 3.0 ps, 2 slew and 0 capacitance violations
   [INFO FLW-0998] 520 new or resized cells legalized.
   [INFO FLW-0990] after legalization: setup WNS 3.1 ps, hold WNS 3.0 ps, 2 slew and 0 capacitance violations
   [INFO FLW-0999] Fix routes 1087 nets again.
   [INFO FLW-0954] 18903 of 68461 kept nets end on a pin away from its access point and are routed again.

The two slew pins are the loads of the unsplit clock net
(``clkbuf_2_3_0_clk_regs/A`` 195.7 ps, ``clkbuf_2_2_0_clk_regs/A`` 157.2
ps). The incremental route ended with no violation and no DRT-1231 (15,254,
1,514, 1,091, 51, 3, 2, 2, 0). Compared with the second run, 520 cells were
legalized instead of 1,666 and 1,087 nets routed again instead of 3,192. The
final report, on the flow's own extraction::

   leakage recovery before: setup WNS -10.98, hold WNS -7.00, slew violations 23, capacitance violations 0
   leakage recovery after: setup WNS -10.98, hold WNS -7.00, slew violations 23, capacitance violations 0
   leakage recovery after: 60476 cells: RVT 55347 (91.5%) LVT 4771 (7.9%) SLVT 358 (0.6%)

Sign-off of the third run
=========================

``signoff run signoff/sce_top.toml -j 8 --record`` on the fix database of
the third run (run ``sce_top_fix_route_4``), with ``make -k checks-top
flat-timing`` beside it. The open items, as ``signoff`` printed them::

   OPEN  electrical   13 of 19 items passed
           fail slew/func/SS: 23 pins over; worst clkbuf_2_3_0_clk_regs/A 0.193 ns (at most 0.15),
                u_encoder/_10670_/A 0.1679 ns (at most 0.15)
           fail slew/func/TT: 16 pins over; fail slew/func/FF: 16 pins over
   OPEN  slack        31 of 36 items passed
           fail setup/func/SS: -0.010981 ns (at least 0), u_encoder/g_buffer[1].g_word[3].chunk_filling$_SDFFE_PP1P_/QN
                to u_encoder/g_buffer[1].g_word[3].chunk[218]$_DFF_P_/D; 12 of 23955 endpoints miss, by 0.06686 ns in all
           fail hold/func/SS: -0.007005 ns, u_gather/position[2]$_SDFFE_PP0P_/QN to
                u_receiver/check_data[28]$_DFFE_PP_/SI; 15 of 23954 endpoints miss
           fail hold/func/FF: -0.006574 ns, u_tile_11/fire_data[12] to
                u_broadcast/g_column[5].return_data[28]$_DFF_P_/D; 16 of 23954 endpoints miss
   OPEN  clocks       9 of 10 items passed
           fail port_skew/func/SS/clk: 0.053529 ns (at most 0.04715), u_receiver/spare_beat[70]$_DFFE_PP_/CLK
                at 0.9328, mean 0.8793; 40 of 227 port registers over

Against the second run: setup -70.2 to -11.0 ps at SS (26 to 12 endpoints),
hold at FF -25.5 to -6.6 ps (318 to 16 endpoints), hold at TT met (was -13.9
ps on 37), slew pins at SS 51 to 23, port register skew 57.6 to 53.5 ps (119
to 40 port registers over). The tile-crossing nets no longer appear among
the slew pins; what is left is the unsplit clock net, encoder and spike
buffer nets at 150 to 168 ps, the encoder's ``chunk_filling`` fan-out on
setup, and hold on port register paths (the receiver's ``check_data`` scan
input behind the late receiver branch) and on a tile's ``fire_data`` into
the broadcast's return registers. The receiver's port registers still
arrive late: removing the copy took 4 ps of the 12.5, so the rest of the
skew is not that copy's.

The verdict::

   SIGNOFF OPEN sce_top (not signed off): 26 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

``drc`` (658 of 3,290 windows judged, 4,201 s beside the second pass),
``levels``, ``lvs``, ``ir`` (VDD 1.32%, VSS 1.11%), ``rtl``, ``routing``,
``equiv``, ``gatesim`` and the other checks pass. Own checks: scan shift
passes on all 36 chains, the four-state reset check passes, Vt mix RVT 91.5%
and SLVT 0.6% (29.81 uW of the top's own cells at TT), flat timing fails::

   mode   corner setup WNS   setup TNS failing  hold WNS    hold TNS failing
   func   SS         -11.0       -66.9      12      -7.0       -41.0      15
   shift  SS        8500.1         0.0       0      -7.0       -41.0      15
   func   FF         161.5         0.0       0      -8.7      -150.0      61
   shift  FF        8978.0         0.0       0      -8.7      -156.5      63

Hand-off of the third run's database
====================================

``make -j2 handoff handoff-readback`` at commit fcd3a5a (clean tree), from
the fix database and sign-off's SPEF, beside the second pass's route. The
read-back::

   view_readback: PASS, 916 figures compared, 0 beyond 1.0 ps or unmatched     (SS, TT and FF)
   setup  largest difference, view less routed: -0.32 ps at scan_in[18],fall  (TT; -0.31 ps at SS, -0.22 ps at FF)
   LEF sce_top: size 699.030 x 466.020 um, class BLOCK
   LEF signal pins: 231, shapes by layer: M4=156, M5=75

Register clock arrival from the ``clk`` pin, from the hand-off's timing
reports: mean 879.3 ps at SS (714.2 to 1,038.9), 675.6 ps at TT and 562.4 ps
at FF, over 7,126 registers.

Second pass on the third run's database
=======================================

``make top-close TOP_CORES=12`` (``flow/sce_top/close.mk``) at commit
1e18e1f on the fix database, beside that database's sign-off and hand-off
(16:18 to 18:43). By the stage's own timing it read the fix database as
``signoff`` did (setup -11.0 ps, hold -7.0 ps, 23 slew pins), then put in 4
repeaters, split no clock net (``clock_tree_split_net_88`` left as before),
and read +3.0 / +3.1 ps after legalization with 2 slew pins (133 cells
legalized, 269 nets and 18,649 split-pin nets routed again; the route ended
with 0 violations). Final report: setup -7.70 ps, hold -0.18 ps, 3 slew pins.

Only ``signoff run --only slack,electrical,clocks`` ran on it, from a
scratch copy of ``signoff/sce_top.toml`` pointed at the close variant (not
committed; its verdict reads FAIL because the pending rows name
``sce_top``), so this is not a sign-off of the close database::

   fail setup/func/SS: -0.007703 ns, u_spike_buffer/fill_bank$_SDFFE_PN0P_/QN to
        u_spike_buffer/u_bank0_high/macro/addr_in[1]; 4 of 23955 endpoints miss
   fail hold/func/FF: -0.000178 ns, u_broadcast/fire_data[212]$_DFF_P_/QN to
        u_encoder/g_buffer[1].g_word[1].chunk[77]$_DFF_P_/D; 1 of 23954 endpoints miss
   fail slew/func/SS: 3 pins over; worst clkbuf_2_3_0_clk_regs/A 0.1928 ns, wire27330/A 0.1708 ns
   fail port_skew/func/SS/clk: 0.054343 ns (at most 0.04715); 55 of 227 port registers over

The second pass takes setup from -11.0 to -7.7 ps, hold at FF from -6.6 to
-0.2 ps and hold at SS to met, and slew from 23 to 3 pins, two of them the
unsplit clock net's loads. The port register skew does not move. DRC, LVS,
the own checks and flat timing were not run on it.

What is next
============

- Port register skew: measure each port branch against the register mean
  after the fix stage's clock edits and re-balance the branches there
  (``flow/sce_top/port_clock.tcl``), as the ECO does; the stage does not
  judge the skew today.
- The clock net ``clock_tree_split_net_88``: split it without loading the
  port branch's parent net, for example with a copy driven from a new
  buffer on that net's own driver input, or re-balance after the split.
- The second pass (``make top-close``) leaves 4 setup endpoints (-7.7 ps,
  the spike buffer's ``fill_bank`` into an SRAM address) and one hold
  endpoint (-0.2 ps): run the full sign-off and the own checks on it, and
  if it holds, make the close variant the top's final database in ``make
  signoff``.
