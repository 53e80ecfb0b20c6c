=========================
Top routing and GDS
=========================

The tree stage of run ``sce_top_cts_2`` was routed with ``make top-finish``
on 10 threads at commit 2ad4580: global route with incremental repair left
out, detailed route, fill, the final report and the GDS merge. Signals route
on M2 to M7.

Global route
============

Global route ended with no overflow on any layer::

   Total         17723007       1883721           10.63%             0 /  0 /  0

Its own timing (global-route parasitics, SS) read WNS -111.8 ps and TNS
-9,382 ps. The worst paths run from the hub's reset register to the spike
buffer's clock gate enables and into the receiver's beat registers.

Detailed route
==============

Detailed route took 1 h 53 min and 17.5 GB, most of it in the first two
iterations. Violations after each iteration::

   13580  1889  1407  38  3  2  2  0

==========  ==========  ==========
Layer       Wire (um)   Share
==========  ==========  ==========
M2          126,287     11.7%
M3          364,909     33.9%
M4          246,406     22.9%
M5          287,824     26.7%
M6          47,126      4.4%
M7          4,756       0.4%
==========  ==========  ==========

The total is 1,077,308 um with 489,800 vias. M7, the only layer over the
tiles, carries almost nothing, because the channels and the hub region hold
the top's nets.

Final report
============

The first final report stopped where ORFS removes routing obstructions::

   [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

The L outline's notch is held by system-reserved obstructions. The final
report hook now keeps those and removes the others (30 of them).

The first sign-off attempt on that database then stopped in every check that
reads the netlist::

   ERROR: Cannot add cell `\\clk_register_tree_delay_0' because a signal with
   the same name was already created

The tree script had named each delay and pad buffer's output net like the
buffer itself. The script now adds ``_net`` to those 41 nets. On this build,
the nets of the filled database were renamed to those names (42 renames), and
the final report and the GDS merge were run again.

==========================================  ===========================
Figure (flow final report, one SPEF)        Value
==========================================  ===========================
setup WNS at SS                             -34.4 ps (TNS -395.5 ps)
worst hold path                             -89.9 ps
minimum period                              977.4 ps
IR drop, VDD / VSS (flow's own analysis)    1.64% / 2.08%
standard cells, own logic                   46,901
==========================================  ===========================

The routed layout is ``doc/images/sce_top_routed.png``.
