===================================================
Top: second fix pass on the fix route (make top-close)
===================================================

The fix stage (run record ``sce_top_fix_route``) repairs on the ECO route's
parasitics and routes the nets it changes. By its own timing it left setup
at -6.6 ps on seven stream input endpoints, and one register clock pin that
it does not look at read 61.9 ps of clock slew at TT against 60. This record
covers what the two misses come from and the stage that takes them on
after the fix route: ``make top-close`` (``flow/sce_top/close.mk``,
``flow/sce_top/close.tcl``), which runs ``fix.tcl`` again, unchanged, on the
fix route's own extracted parasitics.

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

What the stage does
===================

1. Register clock pins on trunk nets: each register clock pin on a clock
   net that also feeds leaf buffers (outputs named ``clknet_leaf_*``) moves
   to the nearest such leaf buffer of the same net, at most 20 um away
   (``TOP_CLOSE_CLOCK_NEAR``). The move is made when ``fix.tcl``'s
   incremental global route has started, so that the two nets get new
   guides, and the two nets lose their wires; their parasitics are left out
   of the SPEF that ``fix.tcl`` reads, so that they are timed on placement
   estimates.
2. ``fix.tcl`` as in the fix stage, on the fix route's SPEF, with one setting
   changed: ``TOP_FIX_HOLD_KEEP = -20`` ps (``TOP_CLOSE_HOLD_KEEP``). A
   surplus hold buffer on a failing setup path then goes even where another
   endpoint behind it falls to -20 ps of hold, and the hold repair after it,
   which spends no setup, pads those endpoints on their own branches.

Trials on the ECO database
==========================

By the stage's own timing, with ``TOP_FIX_TRIAL=1`` (no route, no
database), on the rebuilt ECO database (3 threads, about 20 minutes each):

==============================  ===========  ==========  ======  =========================
Version                         Setup WNS    Hold WNS    Slew    Hold buffers
==============================  ===========  ==========  ======  =========================
close.tcl, keep 5 ps (as fix)   -6.6 ps      +1.5 ps     0       95 removed, 1,309 added
fix.tcl, keep 0 ps              -6.0 ps      +1.5 ps     0       96 removed, 1,287 added
fix.tcl, keep -20 ps            +3.0 ps      +3.0 ps     0       98 removed, 1,288 added
==============================  ===========  ==========  ======  =========================

The first row moved the encoder register's clock pin (5.3 um to
``clknet_leaf_14_u_encoder/g_buffer[0].g_word[3].chunk_clk``), left its two
nets out of the SPEF and then repeated the fix stage's repair exactly. The
three more buffers that keep -20 ps frees were what the seven ends needed;
the hold repair after it adds about as many hold buffers as in the fix stage
(1,287 in its log).
