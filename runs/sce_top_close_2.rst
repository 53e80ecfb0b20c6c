===========================================
Top closed on the stream port fix's layout
===========================================

The top laid out again on the stream port fix (run record ``sce_top_route_6``)
ended its fix stage at setup -8.2 ps, hold -3.9 ps and a port register skew of
66.0 ps on ``step_busy``, by ``signoff``'s slack, electrical and clocks checks
alone (run ``sce_top_fix_route_5``). This record holds the full sign-off of
that database, the fix stage run again with a reclock of ``step_busy`` and
larger margins (run ``sce_top_fix_route_6``), and the fix stage's second pass
on that database (``make top-close``, run ``sce_top_close_2``). All runs at
12 threads (``TOP_CORES``).

Full sign-off of the first fix database
=======================================

``signoff run signoff/sce_top.toml -j 8`` (no ``--record``) on the fix
database of ``sce_top_fix_route_5``, commit d2f0fbf, 72 minutes (DRC 4,233 s
of it)::

   SIGNOFF FAIL sce_top (not signed off): 27 passed; failed: record; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults

Every check but slack and clocks passed on it: DRC (no judged marker in 658
windows), LVS (0 of 58,939 nets open, 0 shorts), IR (VDD 0.88%, VSS 0.86%,
against 2%), power (246.1 mW on ``test=workload`` at TT; estimate: 228.0 mW of
it is the SRAMs' typical view), routing, equiv, rtl, gate-level simulation of
all eleven bench runs on the synthesized and final netlists, and levels. The
record check failed only because the run was not made with ``--record``:
cell area, power and wire length differ from the figures recorded on the
earlier RTL's database. So the new layout's open items were the ones that the
three checks had shown: setup, hold and one port register's skew.

Fix stage again
===============

Three changes to the fix stage (``flow/sce_top/fix.tcl`` and its settings in
``flow/sce_top/rules.mk``):

- ``TOP_FIX_PORT_RECLOCK`` clocks ``u_sequencer/step_busy`` from a nearby leaf
  whose arrival lies nearest -20 ps at SS and -10 ps at FF from the register
  mean (``port_clock.tcl``'s reclock, as the ECO does for the error and
  overflow flags). Its output path had 100.6 ps of setup slack at SS.
- The repair margins rise from 3 ps to 10 ps (setup) and 6 ps (hold). At 3 ps
  the stage's own timing read +3.5 / +3.0 ps before its route and the routed
  database -8.6 / -3.9 ps.
- The stream and scan input ports (``TOP_FIX_INPUT_HOLD_PORTS``) are repaired
  for hold with their minimum delay 12 ps early, in this stage's session only.
  Flat timing reads these ports against the register nearest the mean of all
  registers, the tiles' included, and at FF that reference's early arrival
  stood 13.6 ps ahead of sign-off's: ``s_axis_tdata[41]`` met hold by +8.8 ps
  at sign-off and missed by -4.7 ps flat, ``scan_in[32]`` +6.3 and -7.3 ps.

The stage ran on the ECO database of ``sce_top_route_6`` (kept, its inputs
unchanged), at commit d2f0fbf with these changes, in a copy of the build
folder while the full sign-off above read the first fix database, and its
results then replaced that database (run ``sce_top_fix_route_6``)::

   [INFO FLW-0946] 111 input ports repaired for hold with their minimum delay 12 ps early.
   [INFO FLW-0990] routed ECO database: setup WNS -27.9 ps, hold WNS -13.0 ps, 60 slew and 0 capacitance violations
   [INFO FLW-0985] Port register u_sequencer/step_busy$_SDFF_PN1_ clocked from clkbuf_leaf_27_clk_regs: -66.4 / -39.1 ps to -33.7 / -19.8 ps (SS / FF).
   [INFO FLW-0990] after the repair: setup WNS 10.3 ps, hold WNS 6.0 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0998] 927 new or resized cells legalized.
   [INFO FLW-0999] Fix routes 1864 nets again.
   [INFO FLW-0954] 18983 of 57403 kept nets end on a pin away from its access point and are routed again.

Its route ended with no violation, and its final report read setup -2.33 ps,
hold -2.07 ps and one slew pin (own cells RVT 94.3%, SLVT 0.8% after
recovery). ``signoff --only slack,electrical,clocks -j 3`` on it::

   fail slew/func/SS: 1 pins over; worst place20306/A 0.1546 ns (at most 0.15)
   fail setup/func/SS: -0.008832 ns (at least 0), m_axis_tready to u_output_list/m_axis_tdata[47]$_SDFFE_PN0P_/D; 35 of 23950 endpoints miss
   fail hold/func/FF: -0.002074 ns (at least 0), u_output_list/m_axis_tdata[27]$_SDFFE_PN0P_/QN to u_output_list/prefetch_data[1][60]$_DFFE_PP_/SI; 3 of 23949 endpoints miss

The port register skew passed: ``step_busy`` no longer stands over the limit.
The route moved the setup of the ``m_axis_tready`` paths by 17 ps against the
stage's estimate: three hold buffers stand on that input's trunk, ahead of its
fan-out to the 64 data registers (``hold35024`` alone 47 ps at SS, driven
through the 85 ps slew of the port's wire).

The final report and sign-off disagree on that path by 6.5 ps because they
count from different reference registers. The final report reads the SDC
that the stage wrote, whose reference was chosen when the stage read its
constraints, before its edits: a register at 783.1 ps at SS, against
sign-off's 792.5 ps. The stage's own session chooses the reference again on
the routed database, and the close stage's session read -7.2 ps on the path,
near sign-off's -8.8 ps.

Second pass with sign-off's reference
=====================================

The fix stage's second pass (``make top-close``) repairs on the fix route's
own parasitics. Its session now reads ``flow/sce_top/close.sdc``: the flow's
constraints, with every port delay that counts from the reference register
made stricter by that register's offset from the register mean at SS (for
setup) and at FF (for hold), where sign-off, timing one corner a session,
counts from. In this session the reference stood near the mean::

   close.sdc: reference u_encoder/g_buffer[0].g_word[3].chunk[166]$_DFF_P_/CLK at -0.7 ps from the mean at SS and -0.2 ps at FF; 229 port delays made stricter
   [INFO FLW-0990] routed ECO database: setup WNS -7.2 ps, hold WNS -2.1 ps, 1 slew and 0 capacitance violations
   [INFO FLW-0992] 3 surplus hold buffers on 3 paths that miss setup (time unit 1 per ps).
   [INFO FLW-0990] after the edits: setup WNS 0.1 ps, hold WNS -2.1 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0990] after the repair: setup WNS 10.1 ps, hold WNS 6.0 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0998] 167 new or resized cells legalized.
   [INFO FLW-0999] Fix routes 339 nets again.
   [INFO FLW-0954] 18970 of 59073 kept nets end on a pin away from its access point and are routed again.

(The stage's first line names the database it opened "routed ECO database";
here it is the fix database.) The three surplus hold buffers were those on
the ``m_axis_tready`` trunk. Detailed route took 65 minutes to no violation
(21.7 GB peak), and the final report read +0.89 ps setup, +0.83 ps hold and
no slew violation (own cells RVT 94.3%, SLVT 0.6%). ``signoff --only
slack,electrical,clocks -j 12`` on it (run ``sce_top_close_2``)::

   PASS  electrical   19 of 19 items passed
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.0023 ns (at least 0), s_axis_tvalid to u_receiver/spare_beat[21]$_DFFE_PP_/D; 1 of 23950 endpoints miss
   FAIL  clocks       10 of 11 items passed
           fail pending/*: nothing fails under the pending row sce_top:clocks: remove the row

So one setup endpoint was left, 2.3 ps short, with hold, slew, clock slew and
port register skew met.

Threshold voltage swaps
=======================

A cell's RVT, LVT and SLVT masters share footprint and pins, so a swap needs
no placement or route. The swap stage (``make top-swap``,
``flow/sce_top/swap.tcl``) reads the close stage's constraints on the close
route's parasitics, and on each path under 5 ps swaps the path's data cells
one flavour faster, the slowest arc first and hold buffers last, undoing any
swap that leaves the cell's hold slack under 3 ps. The swapped cells are
marked do-not-touch for the final report's leakage recovery (run
``sce_top_swap_1``)::

   close.sdc: reference u_receiver/head_beat[51]$_DFFE_PP_/CLK at -0.8 ps from the mean at SS and -0.9 ps at FF; 229 port delays made stricter
   [INFO FLW-0940] routed close database: setup WNS 3.7 ps, hold WNS 0.8 ps, 0 slew violations
   [INFO FLW-0941] 1 setup path ends under 5 ps.
   [INFO FLW-0942] u_receiver/_4653_: AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_L, u_receiver/spare_beat[21]$_DFFE_PP_/D from 3.7 to 10.5 ps
   [INFO FLW-0940] after the swaps: setup WNS 7.3 ps, hold WNS 0.8 ps, 0 slew violations

The session read the path 6.0 ps better than sign-off (+3.7 against -2.3 ps).
It reads the flow's extracted parasitics and sign-off its own; the cause of
the difference was not traced, and the 5 ps target covered it on this path. The final report's
leakage recovery then moved 23 cells to a slower flavour on paths with at
least 10 ps and kept setup +7.25 ps and hold +0.83 ps (own cells RVT 94.3%,
LVT 5.1%, SLVT 0.6%).

The fix, close and swap stages ran on the content of commit f5d3bcf, which
was committed after them.

Sign-off of the final database
==============================

The pending rows of the top's slack and clocks checks were removed once the
swap database met them, and ``make signoff-top-run SIGNOFF_CORES=10``
(``signoff run signoff/sce_top.toml -j 10 --record``, then the top's own
checks and flat timing) ran on it, at commit f5d3bcf with only the pending
list and documents changed::

   PASS  slack        36 of 36 items passed, 183 s
   PASS  clocks       10 of 10 items passed, 382 s
   PASS  drc          3 of 3 items passed, 2698 s
   SIGNOFF PASS sce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of that run: setup +1.3 ps at SS (function mode), hold +0.8 ps at FF,
both modes; port register skew 23.6 ps at SS, 19.6 ps at TT and 16.3 ps at FF (0 of 227
over 47.15 ps); clock slew 42.4 ps at TT; IR drop VDD 0.88%, VSS 0.86%;
DRC with no judged marker in its 658 windows; LVS, routing, equiv, rtl and
gate-level simulation pass; power 246.1 mW on ``test=workload`` at TT
(estimate: the SRAMs' typical views). The record check wrote 14 figures to
``runs/signoff.csv``.

The project's own checks on the final netlist and database: scan shift
passes through all 36 chains (32 of 2,168 or 2,170 flops through two tile
chains, 4 of 1,780 to 1,782), the four-state reset check passes for every
control output with unknown and with random inputs (``step_busy`` falls in
cycle 305 after reset), and the Vt mix passes (own cells RVT 94.3%, LVT
5.1%, SLVT 0.6%; 21.87 uW at TT).

Flat timing (``make flat-timing``, sign-off's SPEF of both levels)::

   mode   corner setup WNS   setup TNS failing  hold WNS    hold TNS failing unannotated untimed
   func   SS         -10.3       -13.7       2      11.6         0.0       0           0      36  FAIL
   shift  SS        8481.8         0.0       0      11.6         0.0       0           0       0  PASS
   func   FF         186.3         0.0       0      -6.2        -6.2       1           0      36  FAIL
   shift  FF        8979.1         0.0       0      -6.2        -6.2       1           0       0  FAIL

The three endpoints are port paths: the ``step_error`` (-10.3 ps) and
``step_overflow`` (-3.4 ps) outputs at SS and ``m_axis_tready`` into
``u_output_list/skid_valid`` at FF. Flat timing counts the port budgets from
the register nearest the mean of every register in the design, the tiles'
included: at SS that register
(``u_tile_10/groups[11].group/cells[2].held[10]``) is clocked at 755.5 ps,
against the top registers' mean of 734.1 ps from which sign-off and the
hand-off count. The status flags sit ahead of the mean by design, with the
output margin that sign-off reads, so the later reference takes them under.
No register-to-register path misses flat. The flat misses stand in the
pending list.

Hand-off
========

``make -j2 handoff handoff-readback`` built both levels' views from the final
database with sign-off's SPEF, and read the top's LEF and Liberty views back:
``view_readback: PASS, 916 figures compared, 0 beyond 1.0 ps`` at SS, TT and
FF, within 0.26, 0.32 and 0.25 ps (setup on ``scan_in[23]``). The register
clock arrival over the top's 7,126 registers is 734.1 ps at SS (628.8 to
811.9), 562.5 ps at TT and 467.3 ps at FF, which the integration notes give.
