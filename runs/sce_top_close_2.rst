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
