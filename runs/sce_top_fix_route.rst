==================================================
DRT-1231 in incremental routes, found on the tile
==================================================

Every incremental detailed route of the top so far stopped on DRT-1231 ("Pin
... does not have access point") in its second optimization iteration, at
pins of cells that the change had not touched (run records ``sce_top_eco``
and ``sce_top_fix``). The ECO and the fix stage therefore routed every
signal net again, which moves the nets that they did not change and costs
about 90 minutes a route at 12 threads. This record finds the cause on the
routed tile, where a route takes half an hour, and gives the fix stage a
remedy.

What was run
============

A scratch script (not part of the flow) in ``make tile-open_6_final.odb``
sessions of a variant of its own, on copies of the tile's routed database
of this session's rebuild (commit 6f54aa3, ``make tile-final`` at 8
threads, bit for bit the earlier builds' netlist): fillers removed,
``global_route -start_incremental``, a ``BUFx2_ASAP7_75t_R`` inserted before
the D pin of every 37th scan flop (118 buffers), the new cells legalized
with a free site each side while the rest stayed locked, the wires of the
nets that the buffers changed destroyed (234 nets),
``global_route -end_incremental``, then ``detailed_route``.

=================================================  =======  ===========================================
Version                                            Threads  Result
=================================================  =======  ===========================================
routed tile after leakage recovery (6_final.odb)   3        DRT-1231 in the 2nd iteration, 2,180 s
routed tile before recovery (6_1_fill.odb)         3        the same stop at the same pin, 1,972 s
routed tile after recovery                         8        the same stop at the same pin, 996 s; then
                                                            every signal net stripped (29,071) and
                                                            routed again in the same session: no
                                                            violation, 1,477 s
routed tile after recovery, with the nets below    4        no violation after the 4th iteration
stripped as well (3,395 nets in all)                        (325, 298, 6 and 0), 2,286 s, 9.6 GB
=================================================  =======  ===========================================

The pin was ``kernel_table/entries[9].weights[17]$_DFF_P_/D`` each time, on
net ``net4209``, which the edits had not touched; the nearest new buffer
stood three rows away. Neither the leakage recovery's Vt swaps after the
route nor the thread count made the difference.

The cause
=========

``net4209`` reaches that D pin on M2 by two segments, 12.969 to 13.110 um and
13.110 to 13.113 um, both with truncated ends, and a via to M3 at 13.113 um,
which is the pin's preferred access point. The cut at 13.110 um lies on the
pin's M2 shape (13.082 to 13.234 um) three nanometres short of the access
point: the first route split the wire at a worker's edge there. Read back
from the database, a worker of the incremental route counts every truncated
end inside its route box as a connection to the pin it lies on
(``FlexDRWorker::initNets_searchRepair`` in OpenROAD's detailed router, read
in its source), and then looks for that pin's access points inside the same
box. A worker whose edge falls between 13.110 and 13.113 um finds the pin
and none of its access points, and stops with DRT-1231. A route from scratch
never meets this, since it makes its own cuts.

The remedy
==========

``flow/sce_top/route_prep.tcl`` lists the nets whose wire has a truncated end
on the shape of one of its own pins that is not at that pin's preferred
access point, and the fix stage strips them too before its incremental
route (3,161 of the tile's 29,306 signal nets, ``net4209`` among them, in 6
seconds). With them stripped, the same edits routed to no violation (last
row above). Should the top's route stop on DRT-1231 all the same, the fix
stage strips every signal net and routes again in the same session, which
the third row shows to work after such a stop. ``TOP_FIX_FULL_ROUTE = 1``
still routes every net from the start.

This is one set of edits on one block. That it holds on the top is shown
only by the fix stage's run there.

First run on the top
====================

``make top-fix TOP_CORES=12`` at commit 9ade003, on the ECO database of this
rebuild, whose final report read setup -78.60 ps, hold -23.34 ps and 158 slew
misses as in the release run. Its repair repeated the trials of run record
``sce_top_fix``: setup -6.6 ps, hold +1.5 ps and no slew miss by its own
timing, 1,738 new or resized cells. It stripped 3,362 changed nets and
18,386 of 67,370 kept nets that the check listed. The incremental route then
ran (12 threads, 18.7 to 21.7 GB)::

   0th optimization iteration   13,227 violations   about 34 minutes
   1st                           1,321
   2nd                             958              no DRT-1231
   3rd                          started 04:06

The 2nd iteration, where every earlier incremental route of the top
stopped, completed. The session ended before the route and the stage's
final report did, so its timing after the route is not known. The figures
of this section come from the stage's log. Next: run ``make top-fix`` to the
end (the ECO is kept by its stamp), read the final report against -6.6 and
+1.5 ps, and if it holds, make the fix variant the top's final database in
``flow/signoff.mk``, ``signoff/sce_top.toml``, the flat timing and the
hand-off, then run ``make signoff``.

Since then
==========

The stage ran to its end at commit 596eb68 and, in a second version, at
commit a981115; both routes ended with no violation and no DRT-1231. The
figures, the causes of what they left open and the sign-off of the second
run are in the run record ``sce_top_close``.
