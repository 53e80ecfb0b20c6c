===========================================
Top: last fixes on the ECO's routed database
===========================================

The ECO of run ``sce_top_eco_6`` repaired on the routed parasitics of the
build before it, with placement estimates on the nets that it made, and then
routed every signal net again. That route moved the figures: the ECO's own
timing read setup -5.1 ps and 16 slew misses, the routed database -78.6 ps
and 152 (flow final report). This run adds a stage after the ECO, ``make
top-fix`` (``flow/sce_top/fix.tcl``), that repairs what the ECO's route left
on that route's own extracted parasitics and routes only the nets that it
changes. It was first tried on the ECO database of run ``sce_top_eco_6``
in the working build.

What the routed ECO database showed
===================================

A session on the ECO's ``6_final.odb`` with its SPEF read at both corners,
sign-off's SDC read after the SPEF (scratch scripts under
``build/analysis``):

- The port budgets' reference register is the same whether the SDC is read
  before or after the SPEF (``u_encoder/g_buffer[1].g_word[2].chunk[13]``),
  so that order did not cause the miss.
- The worst setup path, ``s_axis_tdata[28]`` to ``u_receiver/head_beat[28]``
  (-83.6 ps at SS), carries ten ``BUFx2`` hold buffers, about 356 ps at SS,
  around some 130 ps of logic, and its hold slack is +119.6 ps at SS and
  +43.9 ps at FF. An RVT ``BUFx2`` takes 30 to 45 ps at SS and about a third
  of that at FF, so each ps of hold bought at FF costs about three at SS; the
  ECO sized the chains on estimates, and its first hold repair could spend
  setup.
- The port groups' clocks moved with the route (ps from the register mean,
  SS / FF, ECO's estimate then routed): receiver +22.4 / +3.5 then
  +38.4 / +15.4; output port registers +34.2 / +21.1 then +6.9 / +3.2; the
  rest of the output list -3.9 / +28.5 routed, 25 ps later than its port
  registers at FF, which is the hold miss on the output list's scan paths
  (``m_axis_tkeep[6]`` to ``prefetch_data[2][10]`` SI, -23.3 ps at FF);
  flags -23.1 / +16.2 (estimated -23.6 / +15.2); strobe +44.4 / +19.0
  (estimated +21.1 / +1.0). The buffer chains of the port branches route
  differently from their estimates by up to 27 ps.
- Slew: the slow signal pins are loads at the end of long two-pin nets, for
  example ``u_encoder/wire29213`` (``BUFx6f``) to ``u_encoder/wire29212``,
  81 um apart with 38.6 fF of wire (0.47 fF/um, lower layers), 403 ps at SS.
  repair_design leaves them, since its layer estimate of that wire is fast.
  The slow clock pins are the inputs of leaf buffers on split nets
  (``clock_tree_split_net_21`` and ``_22``, some twenty leaves each, up to
  191 ps at SS) and the wire buffers that repair_design put on the clock's
  root (``wire29012``, 245 ps).

What the stage does
===================

On the ECO's routed database and its SPEF (the SPEF read before the SDC, as
sign-off reads them):

1. Surplus hold buffers: on each path that misses setup, the hold buffers
   whose removal keeps the worst hold path through each at every corner
   above 5 ps (``TOP_FIX_HOLD_KEEP``) are taken out, largest hold margin
   first, until the path aims at +5 ps (``TOP_FIX_SETUP_TARGET``). Each
   buffer's hold slack and delay come from a path search at each corner.
2. Long slow nets: a signal net with a load over the slew limit more than
   40 um from its driver gets ``BUFx6f`` repeaters every 40 um.
3. Slow clock nets: a buffer's clock net with a load over the slew limit is
   split, its farther half of loads moved to a copy of the buffer amid them;
   one with a single load gets a copy of its driver midway.
4. Placement estimates for the changed nets over the routed SPEF, then
   repair_design, hold repair that spends no setup (3 ps margin), setup
   repair that leaves the hold buffers alone, and hold repair again.
5. New and resized cells are legalized with a free site on each side, the
   rest locked; the nets of changed cells lose their wires and are routed
   again incrementally; fillers go back. The final report (with leakage
   recovery) and the GDS follow as for the ECO.

Trials on the ECO database of run sce_top_eco_6
===============================================

By the stage's own timing (routed SPEF, placement estimates on changed
nets), before any route (``TOP_FIX_TRIAL=1``):

==================================  ==========  ==========  ============  ================
Version                             Setup WNS   Hold WNS    Slew misses   Cells changed
==================================  ==========  ==========  ============  ================
routed ECO database                 -83.6 ps    -23.3 ps    152
1 and 2 only, then the repair       -15.5 ps    +1.1 ps     37 (clock)    95 removed, 60
                                                                          repeaters, 59
                                                                          hold buffers
1 to 3, then the repair             -6.6 ps     +1.5 ps     5             95 removed, 60
                                                                          repeaters, 4 clock
                                                                          nets split, 950
                                                                          hold buffers
==================================  ==========  ==========  ============  ================

The surplus step took 95 hold buffers off 66 of the 140 failing paths; the
others had no buffer that hold could spare. Splitting the four slow clock
nets made their leaves earlier and cost 950 hold buffers, but took setup from
-15.5 to -6.6 ps. What is left by this timing is nine endpoints on the
stream inputs (``m_axis_tready`` to ``u_output_list/m_axis_tdata[55]``,
``s_axis_tvalid`` to ``u_receiver/head_beat[28]``) and five slow pins on the
clock root's single-load wire buffers, which step 3 now also repeats.

The incremental route stopped
=============================

``make top-fix-run TOP_CORES=4`` at commit ee414ef (the second trial's
version, with the single-load clock repeaters not yet in it), on the ECO
database of run ``sce_top_eco_6`` in the working build: the repair repeated
the trial exactly (-6.6 / +1.5 ps, 5 slew pins), 1,384 new or resized cells
were legalized with a free site on each side, and 2,660 nets lost their wires.
The detailed route ran its 0th iteration over the whole die in 58 minutes
(4 threads, beside the release run's ECO route) to 5,371 violations, its
1st to about 750, and stopped in its 2nd::

   [ERROR DRT-1231] Pin u_encoder/g_buffer\[1\].g_word\[0\].chunk\[184\]$_DFF_P_/D does not have access point
   Fix failed: DRT-1231

That is the fourth incremental route of the top to stop this way, here at
the D pin of an unchanged flop rather than a scan enable pin. The likely cause
is the router's pin access, which has no incremental update: the OpenROAD
pull request "grt: don't use DRT APs when loading guides from odb" calls its
change temporary until pin access supports incremental updates. This was
read, not proved on this database.
So the stage now routes every signal net again from its guides, as the ECO
does (``TOP_FIX_FULL_ROUTE = 1``, commit 4af7004), and ``make signoff``
keeps the ECO's database as the top's final one until a fix route completes.
A full route moves every net again, so the fix stage's figures hold only as
far as the reroute keeps the nets that it did not change; that is what its
first full run has to show.

Next
====

1. Route the fix stage in full (``make top-fix``, 12 threads, about 1.5 h
   of detailed route as for the ECO) on the release run's ECO database, and
   read its final report against the figures above: a full reroute moves
   every net, so whether the stage's -6.6 ps and +1.5 ps survive it decides
   whether it joins ``make signoff``. A run of commit 4af7004 at 8 threads on the release run's ECO database
   (``TOP_ECO_RESULTS`` pointed at the clone's) repaired as the trials did,
   with the single-load clock repeaters now in it (9 clock nets split or
   repeated, 72 signal repeaters): setup -6.6 ps, hold +1.5 ps and no slew
   miss by its own timing, 1,738 new or resized cells and 67,362 nets
   stripped. It was stopped in its route's 0th iteration at 18:36, since it
   could not end within the session, to give the release run's hand-off the
   cores.
2. If the reroute moves the figures again, bring the stage's wires closer to
   its estimates before the route rather than after: the nets of the changed
   cells are the ones that move most, so route them first and keep the rest
   (an ECO route that avoids DRT-1231, for example by legalizing new cells
   away from the cells whose pins they crowd), or repeat the stage.
3. The nine stream input endpoints left at -6.6 ps by the stage's own timing:
   a BUFx2 hold buffer costs about three times at SS what it gives at FF,
   so the receiver and output list want a clock that sits later at SS and
   earlier at FF than the mean, which the ECO's port branches aim at but
   miss by up to 27 ps after routing (above).

Since then
==========

The cause of DRT-1231 was found on the routed tile (run record
``sce_top_fix_route``): wires cut at a worker's edge on a pin's shape. The
fix stage now strips those nets as well and routes incrementally
(``TOP_FIX_FULL_ROUTE = 0``), with a full reroute in the same session if the
route stops all the same; items 1 and 2 above then become one run of
``make top-fix``. On the top's routed database of the route stage, the check
lists 19,144 of 59,778 wired signal nets (11 seconds), so such a route still
routes about a third of the nets again.
