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

**Status: not signed off.** The tile gives SIGNOFF PASS after leakage
recovery (tile flow of commit ad9e340, run `sce_tile_recovery`). The top is
routed to GDS (flow of commit 2ad4580 with the net names of commit 3dfb78a,
run `sce_top_route`) and has been through one full `signoff` run in both
modes at SS, TT and FF (run `sce_top_signoff`): SIGNOFF FAIL, 22 checks
passed. It fails on setup and hold, on slew and clock slew, on one DRC rule
(M7 width at the power grid's via stacks), on the equivalence and RTL checks,
on crossings (the entries have since been mended and pass in a run of that
check alone) and on the missing record. Each miss stands in `signoff/pending`
with its figure. The RTL is frozen (see below). Figures name
the run in `runs/` that made them. Figures that rest on the SRAMs'
typical-only views are estimates.

## Targets and results

| Target | Requirement | Tile (`sce_tile`) | Top (`sce_top`) |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | 943 ps, 28 ps uncertainty | +10.2 ps, `signoff` (`sce_tile_recovery`) | -39.1 ps, 112 endpoints, `signoff` (`sce_top_signoff`): open |
| Hold at FF | 8 ps uncertainty | +6.3 ps, `signoff` (`sce_tile_recovery`) | -89.8 ps, 958 endpoints (TT -72.7, SS -44.8), `signoff` (`sce_top_signoff`): open |
| Scan shift mode | 10 ns | met, `signoff` | setup met; hold as in func, `signoff`: open |
| Port budgets | 380 / 470 / 420 ps | the tile's own budgets met | in the SDC, judged with setup and hold above |
| Flat timing across the hierarchy | clean | | setup -83.9 ps at SS, hold -89.8 ps at FF, `make flat-timing` (`sce_top_signoff`): open |
| Time step, 2,048 spikes | at most 8,300 cycles | | 6,235 cycles, bench `test=workload` |
| Broadcast to last accumulator | at most 24 cycles | 16 in the tile, asserted | 21 in all, asserted in every bench run |
| Vt mix | SLVT <= 35%, RVT >= 30% | RVT 83.8%, SLVT 3.9% after recovery | RVT 63.5%, SLVT 10.3% routed, before recovery |
| Leakage at TT | before and after recovery | 72.8 uW before, 17.5 uW after | 81.3 uW in own cells before recovery, plus 16 x 17.5 uW in tiles and 2,836 uW in SRAMs (estimate); recovery not run |
| Tile utilization | 58% | 58.2% at the floorplan, 61.7% routed | |
| Channels between tiles | at most 12 um | | 11.976 um widest (floorplan check) |
| Static IR drop | 3% per rail, 1% tile and 2% top | 0.71%, `signoff` | 0.88% and 0.65% (estimate: SRAM power from the specification), `signoff` (`sce_top_signoff`) |
| DRC, LVS | no error class beyond a stock block's | clean, `signoff` | LVS clean; DRC 2,635 markers of M7.W.2 in 658 of 3,290 windows (`sce_top_signoff`): open |
| Cells | tile 26,000, top 18,000 (plan) | 24,930 synthesized, 28,776 routed | 46,901 routed own cells (about 31,600 synthesized) |
| Scan chains | every chain flushed | 4 of 1,083 to 1,085, shift simulation passes | 36, longest 2,170; shift simulation passes on the routed netlist |
| Four-state reset | no unknown control output | passes on the routed netlist | passes on the routed netlist |
| Bench, coverage, mutants | `signoff` bars | 9 runs pass; lines 97.9%; mutants 90% | 9 runs pass on RTL and both netlists; coverage and mutants pass |

Closed: the tile's sign-off and its leakage recovery, the top's routing to
GDS with no router violation, LVS and IR drop at the top, the time-step goal,
the broadcast bound, channel widths, scan shift and the reset check at both
levels, skew at the top's port registers (45.1 ps at SS against 47.15). Open
at the top: setup and hold after routing, slew on the scan enable of the
encoder's clock gates and on five clock pins, the M7 width rule at the power
grid's via stacks, the equivalence of the
tile scan inputs that stitching connects, the RTL check of the encoder, and
leakage recovery. The next step is the timing ECO on the routed database
(`make top-eco` runs `flow/sce_top/eco.tcl`; its first try repaired slew,
setup and hold in its own timing but was stopped for memory in detailed route,
run `sce_top_eco`), then recovery at the top and a second sign-off run.
`make signoff` has not yet been run end to end from a clean checkout. Both
levels were built stage by stage with the same targets, and the top's routed
database carries a net rename that the tree script now makes itself
(run `sce_top_route`).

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
| `make tile-gds`, `make top-finish` | a level's flow to GDS |
| `make tile-views` | the tile's LEF and Liberty for the top, under `build/views/` |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels, under `build/handoff/` |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` and the project's own checks |
| `make flat-timing` | flat timing of the top with every tile expanded, both modes at SS and FF |
| `python3 model/gen_cases.py` | writes the testbench cases in `tests/cases/` from the reference model |

`make ci` runs the model's own checks and the case freshness check, the
bench, coverage and mutant checks of `signoff` at both levels, the tile's flow
through placement with `signoff run --early` on it and the floorplan and scan
check, and the top's floorplan with the same two checks. It took 23 minutes
on 4 cores for commit e968222.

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
