# Novara-SCE

Novara-SCE is the convolutional spiking layer engine of an always-on vision
chip, built as one ASAP7 hard macro for 943 ps (1.06 GHz) at SS, 0.63 V,
100 C. In each time step it takes the previous layer's spikes as sorted 16-bit
addresses over a 64 x 64 map with 16 input channels, convolves them with 3x3
INT8 kernels into 16 output channels of leaky integrate-and-fire neurons, and
sends the spikes that fire on a 64-bit AXI4-Stream. It is built on two levels:
the tile `sce_tile` (one output channel, hardened once and placed 16 times) and
the top `sce_top` (the tiles, 22 SRAM macros and the input and output logic) on
an L-shaped outline.

![Routed top](doc/images/sce_top_routed.png)

**Status: not signed off.** Commit c9abfd2 changed the top's RTL (the
stream handshakes are cleared from the reset synchronizer, so no beat moves
while the logic behind a port is in reset) and the tile's membrane port
budgets (for a macro clock lead of 100 ps held to 60 to 140 ps). The tile was
laid out again under the new budgets and gives SIGNOFF PASS (27 passed,
`signoff` 1.6d, run `sce_tile_budgets`). The top is being laid out again from
synthesis on the new RTL and tile at commit 7ad6595 (run record
`sce_top_route_6`): its global route holds every membrane lead at 93 to
107 ps (run `sce_top_grt_8`), and its routed final report reads setup
-32.4 ps at SS, hold -43.9 ps at FF and 89 slew misses (run `sce_top_route_6`,
against -79.7 ps, -104.4 ps and 192 on the earlier RTL's route). Its ECO
repaired to -10.4 ps of setup and +5.0 ps of hold by its own timing, routed
every signal net again to no violation, and its final report reads setup
-25.8 ps, hold -13.0 ps and 60 slew misses (run `sce_top_eco_7`, against
-78.6 ps, -23.3 ps and 158 on the earlier RTL). The fix stage on it repaired to
+3.5 ps of setup and +3.0 ps of hold by its own timing and routed 959 nets
again to no violation. On that database (the picture above) `signoff`'s
slack, electrical and clocks checks alone were run (run
`sce_top_fix_route_5`): setup -8.2 ps at SS on 7 endpoints, hold -3.9 ps at
FF on 4, no slew miss, and port register skew 66.0 ps at SS on one register
(`step_busy`). The rest of the sign-off has not run on it, so the new top is
not signed off. Every other top figure below
is from the layout of the RTL before commit c9abfd2. That top's
final database is the fix stage's (`make top-fix`, `flow/sce_top/fix.tcl`):
after the ECO, it repairs on the ECO route's own parasitics and routes only
the nets it changes, plus those that the first route left with a truncated
end on a pin (`flow/sce_top/route_prep.tcl`, the cause of the DRT-1231
stops). Its incremental route ends with no violation. Its third version
(commit 1e18e1f) puts a repeater or clock copy whose point lies in a tile
beside the tile across the wire, in the channel where the route goes round
it, and keeps clock copies off the net that feeds the receiver's port
branch. `signoff` on it (run `sce_top_fix_route_4`, commit 1e18e1f,
SIGNOFF OPEN, 26 passed, open only on its pending rows `slack`, `clocks` and `electrical`; DRC, LVS, IR, routing, rtl and equiv pass) reads, against the release run on the ECO database and the
fix stage's second version:

| Top, `signoff` | release run (ECO database) | fix, second version (`sce_top_fix_route_3`) | fix, third version (`sce_top_fix_route_4`) |
|---|---|---|---|
| setup at SS | -83.4 ps, 140 endpoints | -70.2 ps, 26 endpoints | -11.0 ps, 12 endpoints |
| hold at FF | -23.3 ps, 145 endpoints | -25.5 ps, 318 endpoints | -6.6 ps, 16 endpoints |
| hold at SS | -7.5 ps, 5 endpoints | -2.7 ps, 3 endpoints | -7.0 ps, 15 endpoints |
| slew pins at SS | 158 | 51 | 23 |
| clock slew at TT | 61.9 ps on one pin | met | met |
| port register skew | met | 57.6 ps at SS against 47.15 | 53.5 ps at SS on 40 of 227 |
| flat timing | setup -71.4 ps SS, hold -23.3 ps FF | setup -70.2 ps SS, hold -26.3 ps FF | setup -11.0 ps SS on 12, hold -7.0 ps SS, -8.7 ps FF on 61 |

What is left (run record `sce_top_close`, "Sign-off of the third run"): an
encoder word's `chunk_filling` fan-out on setup; hold on the receiver's
port registers, whose branch arrives late, and on a tile's `fire_data` into
the broadcast's return registers; the two loads of a clock net that the
stage leaves unsplit (193 ps at SS) and encoder and spike buffer nets at 150
to 168 ps; and the port register skew, which the stage neither measures nor
re-balances after its clock edits. The fix stage's second pass on the fix
route (`make top-close`, not part of `make signoff`) ran on this database;
only `signoff`'s slack, electrical and clocks checks ran on its result
(setup -7.7 ps at SS on 4 endpoints, hold -0.2 ps at FF on 1, 3 slew pins,
port register skew 54.3 ps), so it is not signed off (run record
`sce_top_close`, "Second pass on the third run's database"). Every miss stands in `signoff/pending`.
Figures name the run in `runs/` that made them, and figures that rest on the
SRAMs' typical-only views are estimates.

**Release run.** A clone of commit 5e07b28 with an empty build folder
rebuilt the tile and the top through route, final report and ECO: the
tile's netlist, DEF and views, the top's `5_1_grt.odb`, `5_route.odb` and
routed `6_final.odb` are bit for bit those of the working build. `make
signoff` at commit 280dc1a (whose changes leave every stage's inputs as they
were, so every stage was kept) gave:

- `sce_tile`: SIGNOFF PASS, 27 passed; scan shift (4 chains), four-state
  reset and Vt mix (RVT 82.3%) pass on its netlist.
- `sce_top`: SIGNOFF FAIL, 22 passed; open: slack (setup -83.4 ps at SS on
  140 endpoints, hold -23.3 ps at FF on 145), electrical (158 slew pins),
  clocks (61.9 ps at TT on one pin); failed: `parasitics`, `power` and `ir`
  only on their pending rows, which the fixed repeater names made stale (IR
  VDD 1.32%, VSS 1.12%; rows removed at commit 2d77c67), and `levels`,
  because `make signoff` made `tile-final` again before the top's sign-off,
  and ORFS merged the tile's GDS anew with new dates after the tile's run had
  judged it (fixed at commit a58fcde; the tile was signed off again on the
  present GDS). DRC passes on its 658 judged windows, LVS and routing pass.
- The recipe stopped after the top's verdict, before the top's own checks
  and flat timing (fixed at commit ebdbd51, which runs them whatever the
  verdict). Run in the clone after it: scan shift passes on all 36 chains,
  the four-state reset check passes, Vt mix RVT 91.2% and SLVT 0.7%, and flat
  timing fails (setup -71.4 ps at SS, hold -23.3 ps at FF). The tile signed
  off again on its present GDS gives SIGNOFF PASS, and the top's `levels`
  check then passes on its own (`--only levels`).
- `make handoff handoff-readback` built both levels' views from the release
  databases with sign-off's SPEF, and the top's Liberty read back within
  0.32 ps of the routed top on all 916 port figures at SS, TT and FF.

So the release is built and repeatable, and the design is not signed off.
The record is `runs/release_1_0.rst`. The build machine was replaced after
it, and a rebuild from an empty build folder at commit 6f54aa3 gave the same
again: the tile's SIGNOFF PASS (27 passed, `signoff` 1.6d, figures in
`runs/signoff.csv` unchanged, own checks pass), and the top's `5_1_grt.odb`
and routed `6_final.odb` with the release run's sha1 sums; the ECO's repair
gave the release run's counts again (9,889 new or resized cells, 51,486
signal nets routed again).

## Targets and results

| Target | Requirement | Tile (`sce_tile`) | Top (`sce_top`) |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | 943 ps, 28 ps uncertainty | +10.1 ps, `signoff` (`sce_tile_budgets`) | open: -8.2 ps on 7 endpoints, `signoff --only slack,electrical,clocks` (`sce_top_fix_route_5`); earlier RTL -11.0 ps on 12 (`sce_top_fix_route_4`) |
| Hold at FF | 8 ps uncertainty | +6.0 ps, `signoff` (`sce_tile_budgets`) | open: -3.9 ps on 4 endpoints (`sce_top_fix_route_5`, three checks); earlier RTL -6.6 ps on 16 (`sce_top_fix_route_4`) |
| Scan shift mode | 10 ns | met, `signoff` (`sce_tile_budgets`) | open: hold -3.9 ps at FF on 4 endpoints (the function mode's paths), `sce_top_fix_route_5` (three checks); earlier RTL -7.0 ps at SS on 15 (`sce_top_fix_route_4`) |
| Port budgets | 380 / 470 / 420 ps | the tile's own budgets met | in the SDC, judged with setup and hold above |
| Port register skew | 47.15 ps (5% of the period) at every corner | met in `signoff` | open: 66.0 ps at SS and 48.1 ps at TT on 1 of 227 port registers (`step_busy`), `sce_top_fix_route_5` (three checks); earlier RTL 53.5 ps on 40 (`sce_top_fix_route_4`) |
| Clock slew at TT | 60 ps | met in `signoff` | met, `sce_top_fix_route_5` (three checks) and `sce_top_fix_route_4` |
| Flat timing across the hierarchy | clean | open: `sce_top_fix_route_5`, setup -8.5 ps at SS on 3 endpoints, hold met at SS, -4.7 ps at FF on 35 endpoints (shift mode -7.3 ps on 39); earlier RTL (`sce_top_fix_route_4`) setup -11.0 ps on 12, hold -8.7 ps at FF on 61; the tile views agree with flat timing within 3.1 ps on every boundary pin (`sce_tile_views`) |
| Time step, 2,048 spikes placed anywhere, at most four firing in any two-column window | at most 8,300 cycles | | 6,235 cycles, bench `test=workload` |
| Broadcast to last accumulator | at most 24 cycles | 16 in the tile | 21 in all, by RTL assertions in every RTL bench run |
| Vt mix | SLVT <= 35%, RVT >= 30% | RVT 81.9%, SLVT 3.6% after recovery (`sce_tile_budgets`, Vt mix script) | own cells after the fix stage and recovery: RVT 91.5%, SLVT 0.6% (`sce_top_fix_route_4`, Vt mix script); before the ECO, RVT 63.3% to 89.1% and SLVT 8.5% to 0.7% by recovery (release run final report) |
| Leakage at TT | before and after recovery | 17.4 uW after recovery (`sce_tile_budgets`, Vt mix script); 72.5 uW before and 17.7 uW after in the release run hand-off | own cells 83.0 uW before recovery (`sce_top_route_5`), 30.5 uW after the ECO and recovery (release run hand-off), 29.8 uW after the fix stage and recovery (`sce_top_fix_route_4`, Vt mix script); whole macro about 3,150 uW after and 4,079 uW before (estimate: 90% is the SRAMs' typical figure) |
| Tile utilization | 58% | 58.2% at the floorplan, 61.7% routed | |
| Die area (goal at RTL freeze) | tile 7,150 um2, top 327,000 um2 | 7,096 um2 (`sce_tile_budgets`) | 325,762 um2 bounding box, 267,102 um2 in the L |
| Channels between tiles | at most 12 um | | 11.976 um widest (floorplan check) |
| Static IR drop | 3% per rail, 1% tile and 2% top | VSS 0.83%, VDD 0.64%, `signoff` (`sce_tile_budgets`) | VDD 1.32%, VSS 1.11%, `signoff` (`sce_top_fix_route_4`; estimate: SRAM power from the specification) |
| DRC, LVS | no error class beyond a stock block's | passes, `signoff` (`sce_tile_budgets`) | no judged marker in 658 of 3,290 windows, `signoff` (`sce_top_fix_route_4`); LVS passes |
| Scan chains | every chain flushed | 4 of 1,085, 1,085, 1,085 and 1,084, shift simulation passes (`sce_tile_budgets`) | 36: 32 of two joined tile chains (2,168 or 2,170) and 4 of the top's own (1,780 to 1,782), shift simulation passes on the fix netlist (`sce_top_fix_route_4`) |
| Four-state reset | no unknown control output | passes on the routed netlist (`sce_tile_budgets`) | passes on the fix netlist (`sce_top_fix_route_4`) |
| Bench, coverage, mutants | `signoff` bars | eleven runs pass; lines 99.3%, branches 96.8%; mutants 30 of 30, control 20 of 20 (`sce_tile_budgets`) | eleven runs pass, `reset_ports` among them; lines 99.9%, branches 99.5%; mutants 30 of 30, control 20 of 20 (`signoff --only lock,design,bench,coverage,mutants` at commit 7ad6595) |

Closed: the tile's sign-off under the new membrane budgets (`sce_tile_budgets`),
the stream ports' reset behaviour (bench run `reset_ports`), the time-step
goal, the broadcast bound, channel widths, and the bench, coverage and mutant
bars at both levels. On the new top's fix database (`sce_top_fix_route_5`)
only `signoff`'s slack, electrical and clocks checks and flat timing have
run: electrical passes, and setup, hold, port register skew and flat timing
are open. The four-state reset check and scan shift (36 chains) pass on the
new top's ECO netlist. On the earlier RTL's fix database `signoff` (run
`sce_top_fix_route_4`) passed `equiv`, `rtl`, `gatesim`, `parasitics`,
`power`, `ir`, `lvs`, `routing`, `grid`, `macros`, DRC on its 658 judged
windows and `levels`. `make handoff` builds both levels' views from the top's
final database (the fix stage's); the views last built and read back (commit
fcd3a5a, within 0.32 ps on all 916 port figures) are of that earlier
database. The order of work is in the run record `sce_top_route_6` (What is
open).

## RTL freeze

The RTL is frozen at commit 2ad4580, whose last change gave the encoder's
window stage a skid register (run `sce_top_cts_2`). From then on an RTL change
needs a reason from a report, a review or a failing test. The measured die
sizes are in the specification's section on RTL freeze.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command; `.ci/run` calls it) |
| `make tile-place`, `make top-place` | a level's flow through placement, under `build/` |
| `make top-cts`, `make top-grt`, `make top-route` | the top's flow through its clock tree, global route or detailed route |
| `make tile-gds`, `make top-gds` | a level's flow to GDS, leakage recovery included |
| `make tile-views` | the tile's LEF and Liberty for the top, under `build/views/` |
| `make top-eco` | timing ECO on the routed top's extracted parasitics, as the `eco` flow variant, then its final report and GDS; kept while its inputs' content is unchanged |
| `make top-fix` | last timing fixes on the ECO's routed database and its own parasitics, with an incremental route of the changed nets (`fix` variant, the top's final database), then its final report and GDS |
| `make top-close` | the fix stage once more on the fix route's parasitics (`close` variant); not part of `make signoff` |
| `make signoff-tile`, `make signoff-top` | one level's build, `signoff` run and own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels, under `build/handoff/` |
| `make signoff` | both levels to GDS, the top through its ECO and fix stage, then `signoff` (with `--record`) and the project's own checks; the tile's sign-off runs beside the top's build |
| `make flat-timing` | flat timing of the top with every tile expanded, both modes at SS and FF |
| `python3 model/gen_cases.py` | writes the testbench cases in `tests/cases/` from the reference model |

The tile's flow runs on 8 threads (`NUM_CORES`) and the top's on 12
(`TOP_CORES`), because results repeat exactly only at the same thread count.
Each ORFS stage is kept when its inputs hash as when it was built, and redone
with every later stage otherwise (`scripts/orfs_stamped.py`), so a kept build
folder resumes where its inputs changed.

`make ci` runs the model's own checks and the case freshness check, the
bench, coverage and mutant checks of `signoff` at both levels, the tile's flow
through placement with `signoff run --early` on it and the floorplan and scan
check, and the top's floorplan with the same two checks. `.ci/run` passed in
19 minutes from a clean clone of commit 3c04277 with an empty environment
(HOME empty, LANG unset, PATH alone), with the machine otherwise idle.

The project needs these tools, all installed on the `chip` machine image:
the `signoff` command (the project's sign-off: only SIGNOFF PASS counts as
signed off), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`),
OpenROAD and OpenSTA (`sta`), Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout, ImageMagick (`convert`, for the routed picture) and
Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), design review (`design_review.rst`), pictures |
| `rtl/` | Verilog, one module per file |
| `tb/` | the top-level testbench, the four-state and scan benches, the project's SRAM models |
| `model/` | the bit-exact reference model, its checks and the case generator |
| `tests/cases/` | generated testbench cases |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and Tcl hooks by level, leakage recovery, CI and sign-off rules |
| `signoff/` | `signoff` configurations, the locked limits, the pending list |
| `scripts/` | the project's own checks: four-state reset, scan shift, flat timing, Vt mix, floorplan |
| `runs/` | the table of runs and a record of each run that decided something |
