=========================
Top timing ECO, first try
=========================

``flow/sce_top/eco.tcl`` repairs the routed top on the final report's
extracted parasitics and routes again only the nets of new, resized or moved
cells. Unchanged cells are locked while the new ones are legalized. The first
try ran on the routed database of run ``sce_top_route`` in a session of the
``eco`` flow variant with 6 threads, by hand, with the same steps that
``make top-eco`` now takes.

Repair
======

The ECO's own timing, with the final report's SPEF on every net it did not
touch::

   worst slack max -39.1
   worst slack min -89.9
   tns max -837.5

=====================================  ===============================
Step                                   Result
=====================================  ===============================
repair_design                          134 slew misses, 128 buffers, 27 resized
setup, 5 ps margin                     115 endpoints repaired, WNS +3.9 ps
hold, may spend the setup margin       1,362 hold buffers, WNS +5.0 ps
setup again                            no violation found
nets to route again                    3,027
=====================================  ===============================

Repair on the routed database warns that the nets it changes have no
parasitics (EST-0027) and falls back to wire load models for them, so these
figures are estimates until the database is routed and extracted again.

Detailed route
==============

The incremental detailed route reached 10% of its first iteration with 420
violations after 3.5 minutes and was then killed by the kernel for memory
(18 GB) while the top's sign-off run, flat timing and a CI run were using the
rest of the machine::

   Out of memory: Killed process 32486 (openroad.bin) total-vm:18512300kB

No ECO database was written. The ECO must run again with the machine to
itself (the full detailed route of the top peaked at 17.5 GB), and then go
through the final report, the GDS and a sign-off run.

Second try
==========

``make top-eco`` with 6 threads, beside the end of the sign-off run's DRC,
repeated the repair with the same result and again routed 3,027 nets. Memory
stayed under 27 GB this time, but the first iteration of the incremental
detailed route reached only 20% in 12 minutes (1,240 violations), because it
still visits every worker tile of the die. It was stopped at the end of the
working session, with no ECO database. The next try needs the machine to
itself, and a route limited to the touched nets' region would help.
