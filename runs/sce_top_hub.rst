=================================
Top floorplan with the hub region
=================================

The first top floorplan stacked the four spike buffer macros against the
notch's west edge and left the hub logic the arm's east end beside them,
29.4 um wide. Global route of that floorplan never cleared its overflow
(runs ``sce_top_grt``), because the receiver, the row start tables and the
gather spilled into the 12 um channel between the band and the arm.

The band is 46 um taller than its double row and that channel need. We now
stand the band's two columns under the notch on the south edge, so that this
height gathers under the notch as one region next to the inner corner. The
columns under the arm keep their place below the channel. The floorplan
prints::

   tile rows at         1.116 33.996 150.960 183.888 255.948 405.792 um
   arm east end         29.442 um wide
   hub under the notch  44.112 um high

The hub logic now sits at the inner corner and in the new region, and the
floorplan check passes (every plain channel 12 um or less, pins on their
sides, 36 chains, longest 2,170). The layout picture is
``doc/images/sce_top_placed.png``.

A global route of the placed top (M2 to M7, no clock tree, 4 threads) was run
in a scratch session to judge the change before the tree::

   [INFO GRT-0096] Final congestion report:
   Total         17723675       1803823           10.18%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:01:42

=======================================  ============  ============
Figure                                   First hub     Hub region
=======================================  ============  ============
placed WNS at SS, ideal clock (ps)       -117.1        -19.6
placed TNS at SS (ps)                    -11,671       -19.6
global route overflow                    4,463 gcells  0
=======================================  ============  ============

The placed figures come from ``make top-place`` on 8 threads at commit
668cd85 with the encoder of that commit. Timing was not otherwise checked at
this stage.
