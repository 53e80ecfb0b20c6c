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

**Status: both levels signed off (SIGNOFF PASS); flat timing is open on
three port paths.** Both levels were laid out on the present RTL
(commit c9abfd2 cleared the stream handshakes from the reset synchronizer,
and the tile's membrane port budgets follow a macro clock lead of 100 ps held
to 60 to 140 ps):

- `sce_tile`: SIGNOFF PASS, 27 passed (`signoff` 1.6d, run
  `sce_tile_budgets`); scan shift, four-state reset and Vt mix pass on its
  netlist.
- `sce_top`: SIGNOFF PASS, 29 passed (`signoff` 1.6d with `--record`, run
  `sce_top_swap_1`, on the final database built from the content of commit
  f5d3bcf): setup +1.3 ps at SS, hold +0.8 ps at FF, no slew miss, port
  register skew 23.6 ps at SS (19.6 at TT, 16.3 at FF), DRC with no judged marker in 658 windows, LVS, IR
  (VDD 0.88%, VSS 0.86% against 2%; estimate: SRAM power from the specification), routing and equivalence against the
  RTL pass. Scan shift through all 36 chains, the four-state reset check
  and the Vt mix (own cells RVT 94.3%, SLVT 0.6%) pass on its netlist.
  That run's bench had eleven runs.
- Bench run `reset_fire` (commit 07ad408), added after that sign-off, drops
  reset at twelve points of a step's fire pass and checks the output after
  each. With the RTL unchanged, it passes on the RTL together with the
  bench, coverage and mutant checks (`signoff run --only
  lock,design,bench,coverage,mutants`, record "Bench, coverage and
  mutants", section "Reset in the fire pass"), and it fails at the ports
  with the fire return's last register left out of reset. It has not been
  run on the synthesized and final netlists (`gatesim`): those come from the
  top's layout chain, which is not built on this machine (about 8 hours).
- Flat timing with every tile expanded (`make flat-timing`) is not clean: no
  register-to-register path misses, and three port paths miss against flat
  timing's reference register, the one nearest the mean of every register,
  the tiles' included, which stands 21 ps later at SS than the top
  registers' mean that sign-off and the hand-off count from: setup -10.3 ps
  at SS on the `step_error` and `step_overflow` outputs, hold -6.2 ps at FF on
  `m_axis_tready` into `u_output_list/skid_valid`.

The top's final database is the last of five stages on one layout (`make
top-swap`): the flow from synthesis through route and final report; a timing
ECO on the routed top (`flow/sce_top/eco.tcl`, full reroute); the fix stage on
the ECO route (`flow/sce_top/fix.tcl`, incremental route), which also clocks
`step_busy` from another leaf; its second pass on the fix route (`make
top-close`), whose repair reads the port budgets from sign-off's reference
register (`flow/sce_top/close.sdc`); and threshold voltage swaps on the close
route (`flow/sce_top/swap.tcl`), which swapped one cell of the last setup
path and need no route. The run record `sce_top_close_2` gives each stage's
figures, and `sce_top_route_6` the route before them.

Open:

- The release run from a clean clone (run record `release_1_0`) was made on
  the RTL before commit c9abfd2 and has not been repeated on the present
  layout. The whole top chain from an empty build folder takes about 8 hours
  at 12 threads, most of it in four detailed routes.
- The flow's final report of a stage reads the SDC that the stage wrote, whose
  reference register was chosen before the stage's edits, and its port path
  figures then differ from sign-off's (-2.3 ps against -8.8 ps on one
  `m_axis_tready` path of the fix database). `make top-close` and `make
  top-swap` choose the reference again; the flow's final reports are not the
  sign-off figures.
- Bench run `reset_fire` has not run on the netlists (above); the next
  full `signoff` run of the top makes those runs.
- Each pass of the fix stage routes again some 19,000 kept nets whose wire
  ends on a pin away from its access point (`flow/sce_top/route_prep.tcl`),
  and that route moved setup by up to 17 ps on the `m_axis_tready` paths
  against the stage's estimate; the second pass and the swap stage took up
  the difference.

Figures name the run in `runs/` that made them, and figures that rest on the
SRAMs' typical-only views are estimates.

## Targets and results

| Target | Requirement | Tile (`sce_tile`) | Top (`sce_top`) |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | 943 ps, 28 ps uncertainty | +10.1 ps, `signoff` (`sce_tile_budgets`) | +1.3 ps, `signoff` (`sce_top_swap_1`) |
| Hold at FF | 8 ps uncertainty | +6.0 ps, `signoff` (`sce_tile_budgets`) | +0.8 ps, `signoff` (`sce_top_swap_1`) |
| Scan shift mode | 10 ns | met, `signoff` (`sce_tile_budgets`) | met, `signoff` (`sce_top_swap_1`); hold +0.8 ps at FF on the function mode's paths |
| Port budgets | 380 / 470 / 420 ps | the tile's own budgets met | in the SDC, judged with setup and hold above |
| Port register skew | 47.15 ps (5% of the period) at every corner | met in `signoff` | met, 23.6 ps at SS, 19.6 ps at TT, 16.3 ps at FF, `signoff` (`sce_top_swap_1`) |
| Clock slew at TT | 60 ps | met in `signoff` | met, `signoff` (`sce_top_swap_1`) |
| Flat timing across the hierarchy | clean | open (`sce_top_swap_1`, `make flat-timing`): no register-to-register path misses; three port paths miss against flat timing's own reference register, 21 ps later at SS than the top registers' mean that sign-off counts from: setup -10.3 ps at SS on the `step_error` and `step_overflow` outputs, hold -6.2 ps at FF on `m_axis_tready` into `u_output_list/skid_valid`; the tile views agree with flat timing within 3.1 ps on every boundary pin (`sce_tile_views`) |
| Time step, 2,048 spikes placed anywhere, at most four firing in any two-column window | at most 8,300 cycles | | 6,235 cycles, bench `test=workload` |
| Broadcast to last accumulator | at most 24 cycles | 16 in the tile | 21 in all, by RTL assertions in every RTL bench run |
| Vt mix | SLVT <= 35%, RVT >= 30% | RVT 81.9%, SLVT 3.6% after recovery (`sce_tile_budgets`, Vt mix script) | own cells RVT 94.3%, SLVT 0.6% after recovery (`sce_top_swap_1`, Vt mix script) |
| Leakage at TT | before and after recovery | 17.4 uW after recovery (`sce_tile_budgets`, Vt mix script); 72.5 uW before and 17.7 uW after in the release run hand-off | own cells 21.89 uW before and 21.87 uW after the final stage's recovery (`sce_top_swap_1`, hand-off Vt reports); whole macro about 3,140 uW with the 16 tiles and the SRAMs (estimate: 90% is the SRAMs' typical figure) |
| Tile utilization | 58% | 58.2% at the floorplan, 61.7% routed | |
| Die area (goal at RTL freeze) | tile 7,150 um2, top 327,000 um2 | 7,096 um2 (`sce_tile_budgets`) | 325,762 um2 bounding box, 267,102 um2 in the L |
| Channels between tiles | at most 12 um | | 11.976 um widest (floorplan check) |
| Static IR drop | 3% per rail, 1% tile and 2% top | VSS 0.83%, VDD 0.64%, `signoff` (`sce_tile_budgets`) | VDD 0.88%, VSS 0.86%, `signoff` (`sce_top_swap_1`; estimate: SRAM power from the specification) |
| DRC, LVS | no error class beyond a stock block's | passes, `signoff` (`sce_tile_budgets`) | no judged marker in 658 of 3,290 windows, LVS passes, `signoff` (`sce_top_swap_1`) |
| Scan chains | every chain flushed | 4 of 1,085, 1,085, 1,085 and 1,084, shift simulation passes (`sce_tile_budgets`) | 36: 32 of two joined tile chains (2,168 or 2,170) and 4 of the top's own (1,780 to 1,782), shift simulation passes on the final netlist (`sce_top_swap_1`) |
| Four-state reset | no unknown control output | passes on the routed netlist (`sce_tile_budgets`) | passes on the final netlist (`sce_top_swap_1`) |
| Bench, coverage, mutants | `signoff` bars | ten runs pass; lines 99.3%, branches 96.8%; mutants 30 of 30, control 20 of 20 (`sce_tile_budgets`) | twelve runs pass on the RTL; lines 99.89%, branches 99.48%; mutants 30 of 30, control 20 of 20 (`signoff --only`, commit 07ad408); the first eleven, `reset_ports` among them, also pass on the synthesized and final netlists (`sce_top_swap_1`); `reset_fire` not run on netlists |

Closed: both levels' sign-off (SIGNOFF PASS), the stream ports' reset
behaviour (bench run `reset_ports`), resets in the fire pass on the RTL
(bench run `reset_fire`), the tile's membrane budgets for the
lead that the top builds, the time-step goal, the broadcast bound, channel
widths, the Vt mix, scan shift and the four-state reset check at both levels,
and the hand-off views of the final database, read back within 0.32 ps on all
916 port figures at SS, TT and FF (`make handoff handoff-readback`). Open:
flat timing's three port paths (above), the leakage record before the top's
first recovery, `reset_fire` on the netlists, and the release run from a
clean clone on this layout; each
stands in `signoff/pending` or under Open above.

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
| `make top-fix` | last timing fixes on the ECO's routed database and its own parasitics, with an incremental route of the changed nets (`fix` variant), then its final report and GDS |
| `make top-close` | the fix stage once more on the fix route's parasitics, with the port budgets counted from sign-off's reference register (`close` variant) |
| `make top-swap` | threshold voltage swaps on the last setup paths of the close route, with no route (`swap` variant, the top's final database), then its final report and GDS |
| `make signoff-tile`, `make signoff-top` | one level's build, `signoff` run and own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels, under `build/handoff/` |
| `make signoff` | both levels to GDS, the top through its ECO, fix, close and swap stages, then `signoff` (with `--record`) and the project's own checks; the tile's sign-off runs beside the top's build |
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
23 minutes from a clean clone of commit 07ad408 with an empty environment
(HOME empty, LANG unset, PATH alone): the top's bench ran its twelve runs in
30.3 s of simulation and the tile's ten in 23.3 s.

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
