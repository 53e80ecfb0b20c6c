=========================================
Top ECO with every signal net rerouted
=========================================

The routed top of run ``sce_top_route_5`` (commit 240b553, after leakage
recovery) is the starting point. Its incremental ECO route had stopped three
times on DRT-1231, so the ECO now routes every signal net again from the
guides that the database keeps, as the flow's route stage does, after the
repair (``TOP_ECO_FULL_ROUTE``, ``flow/sce_top/eco.tcl``).

Sign-off reading before the ECO
===============================

``signoff run --only clocks,electrical,slack`` on the routed top before the
ECO (a scratch configuration that names ``base/6_final`` in place of the ECO
database, one job) gave::

   FAIL  electrical   13 of 19 items passed, 569 s
           fail slew/func/SS: 192 pins over; worst scan_out[21] 0.4643 ns (at most 0.15), scan_out[22] 0.4567 ns (at most 0.15)
   FAIL  slack        29 of 36 items passed, 569 s
           fail setup/func/SS: -0.059265 ns (at least 0), m_axis_tready to u_output_list/m_axis_tdata[3]$_SDFFE_PN0P_/D; 114 of 23955 endpoints miss, by 3.744 ns in all
           fail hold/func/FF: -0.10142 ns (at least 0), u_broadcast/fire_data[200]$_DFF_P_/QN to u_encoder/g_buffer[1].g_word[1].chunk[172]$_DFF_P_/SI; 3714 of 23954 endpoints miss, by 78.24 ns in all
   FAIL  clocks       5 of 10 items passed, 896 s
           fail port_skew/func/SS/clk: 0.10198 ns (at most 0.04715), u_sequencer/step_error$_SDFFE_PN0P_/CLK at 0.7793, mean 0.8812; 2 of 227 port registers over
           fail slew/func/TT: 243.28 ps (at most 60), u_encoder/g_buffer[1].g_word[1].chunk[160]$_DFF_P_/CLK; 4 of 7126 pins over
           fail port_skew/func/FF/clk: 0.062094 ns (at most 0.04715), u_sequencer/step_error$_SDFFE_PN0P_/CLK at 0.506, mean 0.5681; 129 of 227 port registers over

Clock slew
----------

The four clock pins over 60 ps at TT hang on leaf nets of the encoder's gated
clocks. ``clknet_leaf_5`` of ``g_buffer[1].g_word[1].chunk_clk`` has six
sinks beside its BUFx12f and one, ``chunk[160]``, 92 um away, next to
another leaf of the same gate. ``flow/sce_top/clock_leaves.tcl`` moves such
a sink to the nearest leaf buffer of the same root net. On the routed top it
moved 23 sinks over 40 um from their buffer to one within 20 um, and left 14
with no such leaf. It runs in the ECO from commit 4751385 on.

Port registers
--------------

Clock arrival against the register mean for the registers that a path search
finds on port paths (228, where sign-off counts 227), timed in a flow session
of the routed top with sign-off's SS parasitics (ps). The flow's fast corner
puts the mean at 545 ps where sign-off reads 568 ps, so the FF column is
offset by about that difference:

==============================================  =====  ============  ============
Port registers                                  Count  SS            FF
==============================================  =====  ============  ============
``u_receiver`` beats, flags, ``s_axis_tready``  151    +31 to +44    +41 to +53
``u_output_list`` stream registers              71     +18 to +22    +41 to +43
``u_sequencer`` busy, done, strobe              3      -15 to +35    +8 to +53
``u_sequencer`` error, overflow                 2      -102, -99     -58, -56
``u_reset_sync`` first stage                    1      -14           +11
all 7,126 registers                                    -179 to +185  -112 to +118
==============================================  =====  ============  ============

So the stream registers sit late in a spread of 364 ps at SS, and the
gated registers' pads, which are faster at FF than the wire they balance,
move the mean away from them at FF. The two sequencer flags are the early
outliers at every corner, but their output paths have only 56 ps of setup
margin at SS, so delaying their clock alone would fail the output budget.
This is a property of the tree and is not repaired by the ECO. The gates
need balancing at both corners (run ``sce_top_route_5``, Next) and the port
registers a branch of their own near the mean.

Flat timing before the ECO
--------------------------

``scripts/flat_timing.sh`` on the routed top before its ECO and the routed
tile, with both levels' flow SPEF (``build/analysis`` folder, one job)::

   mode   corner setup WNS   setup TNS failing  hold WNS    hold TNS failing unannotated untimed
   func   SS         -46.9     -2613.5      82    -104.4    -25076.2     705           0      36  FAIL
   shift  SS        8690.5         0.0       0    -104.4    -25076.2     705           0       0  FAIL
   func   FF         218.2         0.0       0    -101.4    -81693.8    3784           0      36  FAIL
   shift  FF        9094.4         0.0       0    -101.4    -81754.9    3791           0       0  FAIL

Setup reads 12.4 ps better flat than through the tile views (-59.3 ps),
hold the same, so the worst paths lie in the top's own logic. The 36
untimed endpoints in function mode are all scan inputs (``SI``) of the top's
flops, where function mode holds ``scan_en`` at 0. Why these 36 and not the
others was not looked into.

First full-reroute ECO
======================

Commit 5663e31 with the read-back fix of b36f758. The repair, by its own
timing on the flow's SPEF with wire-load models on every new net:

======================================  =================================
Step                                    Result
======================================  =================================
repair_design                           80 slew violations, 50 buffers
setup, 10 ps margin                     -56.7 ps to +8.0 ps, 75 resized
hold, 10 ps margin                      5,878 endpoints, 6,686 buffers,
                                        450 resized
setup, no margin                        -16.6 ps on 9 endpoints,
                                        674 resized
legalized with a free site each side    7,194 of 7,239 cells
======================================  =================================

All 52,705 signal nets were stripped and routed from their guides in 91
minutes (12 threads, 22.6 GB peak) to no violation, where the incremental
routes had stopped on DRT-1231. The final report then read::

   wns max -426.93
   max slew ... place20066/A  150.00  781.76 -631.76 (VIOLATED)

The worst path goes through ``u_encoder/wire37425``, an ``HB1xp67`` that
repair_design put on a long wire (274.5 ps at SS). The ECO session opens the
database with ORFS's ``open`` target, which applies none of the flow's
``DONT_USE_CELLS``, so 6,174 HB delay cells entered the netlist as slew,
hold and wire buffers, and a zero-wire estimate made them look fast enough.
The ECO now calls ``set_dont_use`` first (commit 4751385), with the hold
margin back at 5 ps. No sign-off run was made on this database.

Second full-reroute ECO
=======================

Commit 4751385, with the flow's cells barred and 23 clock sinks moved to a
nearer leaf (14 left over 40 um with no leaf of their root within 20 um).
The repair by its own timing:

======================================  =================================
Step                                    Result
======================================  =================================
repair_design                           80 slew violations, 50 buffers
setup, 10 ps margin                     -56.7 ps to +8.3 ps, 110 resized
hold, 5 ps margin                       10,988 buffers
setup, no margin                        -53.1 ps on 69 endpoints,
                                        394 resized
legalized with a free site each side    11,375 of 11,435 cells
======================================  =================================

With the HB cells barred, hold repair used BUFx2 and took 10,988 buffers,
and setup repair could no longer recover the ``m_axis_tready`` paths. All
50,834 signal nets were routed again in 1 h 59 min (12 threads, 23.4 GB
peak) to no violation, after 21 stubborn-tile iterations for the last one.
The final report (leakage recovery changed 351 cells and no figure)::

   leakage recovery after: setup WNS -169.75, hold WNS -21.04, slew violations 199, capacitance violations 0
   leakage recovery after: 61760 cells: RVT 56213 (91.0%) LVT 4841 (7.8%) SLVT 706 (1.1%)

The worst setup path, ``s_axis_tdata[9]`` to ``u_receiver/spare_beat[9]``,
passes 12 BUFx2 hold buffers, seven from the flow before the ECO and five
from the ECO, of 30 to 47 ps each at SS with their routed wires. The receiver's registers sit about 50 ps behind the register mean at
FF, and the input's minimum delay counts from that mean, so hold at FF wants
at least that much on the path, which the repair met with buffers that cost
474 ps at SS. So the ECO cannot close the stream
inputs and outputs while their registers are clocked late at FF. The worst slew
misses are still the ``scan_out`` ports (460 ps).

=================================  ==============  ==============
Figure (flow final report)         Before the ECO  After the ECO
=================================  ==============  ==============
setup WNS at SS                    -79.7 ps        -169.8 ps
hold WNS                           -104.4 ps       -21.0 ps
slew misses                        192             199
own cells, RVT / SLVT              89.1% / 0.7%    91.0% / 1.1%
own cells' leakage at TT           28.6 uW         33.6 uW
=================================  ==============  ==============

Sign-off of the ECO database
============================

``signoff run signoff/sce_top.toml -j 9 --record`` on the ECO database
(commit 4751385, 62 minutes, of which DRC took 60)::

   SIGNOFF FAIL sce_top (not signed off): 21 passed; failed: gatesim, equiv, rtl, drc, levels, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

   OPEN  slack        29 of 36 items passed, 369 s
           fail setup/func/SS: -0.17039 ns (at least 0), s_axis_tdata[9] to u_receiver/spare_beat[9]$_DFFE_PP_/D; 251 of 23955 endpoints miss, by 13.56 ns in all
           fail hold/func/SS: -0.008548 ns (at least 0), u_receiver/spare_beat[71]$_DFFE_PP_/QN to u_spike_buffer/table_entry[45].bank1_start[7]$_DFF_P_/SI; 17 of 23954 endpoints miss
           fail hold/func/FF: -0.021037 ns (at least 0), u_receiver/pack_keep[2]$_DFFE_PP_/QN to u_receiver/kept_count[6]$_SDFFE_PN0P_/SI; 100 of 23954 endpoints miss
   OPEN  clocks       5 of 10 items passed, 599 s
           fail port_skew/func/FF/clk: 0.060504 ns (at most 0.04715), u_receiver/spare_beat[36]$_DFFE_PP_/CLK at 0.6268, mean 0.5663; 79 of 227 port registers over
           fail slew/func/TT: 64.251 ps (at most 60), u_encoder/g_buffer[0].g_word[3].chunk[183]$_DFF_P_/CLK; 2 of 7126 pins over
   OPEN  electrical   7 of 19 items passed, 363 s
           fail slew/func/SS: 199 pins over; worst scan_out[21] 0.4601 ns (at most 0.15), scan_out[22] 0.4553 ns (at most 0.15)
           fail fanout/func/SS: 1 pins over; worst u_receiver/place18283/Y 33 (at most 32)
   FAIL  gatesim      0 of 20 items passed, 361 s
           fail synth/test=workload: fails from seed3: %Error: sce_tile.v:254: Assertion failed in sce_tb.dut.u_u_tile_13: sce_tile: event did not reach chain stage 15 in 16 cycles

``equiv``, ``rtl``, ``drc`` and ``record`` fail only because their pending
rows were stale, so those rows were removed. The DRC ran on 658 of the die's
3,290 windows and found no marker in a judged rule, so the grid's M7.W.2
markers of the first routed top are gone (220,953 markers lie in 17 rules
that stock blocks break too). ``levels`` found no passing run of the tile
on the same GDS and RTL, since the tile's RTL changed during the run
(below). ``signoff run signoff/sce_tile.toml -j 12 --record`` then judged
the tile's database and GDS with the new RTL::

   SIGNOFF PASS sce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with the figures of its earlier runs, so ``runs/signoff.csv`` kept its rows.
The next run of the top must show ``levels`` passing. ``lock``, ``size``, ``design``,
``bench``, ``structure``, ``placement``, ``crossings``, ``coverage``,
``grid``, ``parasitics``, ``corners``, ``power``, ``macros``,
``exceptions``, ``constrained``, ``sdc``, ``mutants``, ``ir``, ``lvs`` and
``routing`` pass.

The clock leaf moves took the clock slew at TT from 243.3 ps on four pins
to 64.3 ps on two, and the port registers over the skew limit at FF from
129 to 79. Hold is nearly met. Setup is the stream inputs' hold chains
(above).

The gate-level simulation failed in its first cycle for some seeds (seed 3
of the synthesized netlist, seeds 1 and 2 of the routed one), on a tile's
broadcast bound assertion, a check in the tile's RTL outside synthesis. The
top's reset registers start random, so a tile's ``rst_n`` can pulse low
before the real reset and arm the tile's checks on random state. From
commit 563e405 the checks arm after eight cycles of reset. With that RTL,
``signoff --only gatesim`` on the same databases passes 20 of 20, and
``--only bench`` passes at the top (13 of 13) and, with ``gatesim``, at the
tile (20 of 20). The netlists are unchanged, but every level's synthesis
stage hashes the RTL, so the next build redoes both levels.

The project's own checks on the ECO netlist pass: the scan shift
simulation (128 bits through each of the 36 chains), the four-state reset
check and the Vt mix (RVT 91.0%, SLVT 1.1%). Flat timing with both levels'
flow SPEF (``make flat-timing``'s script, one job)::

   mode   corner setup WNS   setup TNS failing  hold WNS    hold TNS failing unannotated untimed
   func   SS        -160.4    -11387.6     251      -8.5       -65.1      17           0      36  FAIL
   shift  SS        8684.4         0.0       0      -8.5       -65.1      17           0       0  FAIL
   func   FF         194.2         0.0       0     -21.0      -495.3     128           0      36  FAIL
   shift  FF        9090.4         0.0       0     -21.0      -495.3     128           0       0  FAIL

Next
====

1. Give the port registers (``u_receiver``, ``u_output_list`` and the
   sequencer's flags) a branch of the tree near the register mean at SS and
   FF, so that the stream ports need no long hold chains. This closes the
   port register skew as well.
2. Balance the clock gates at FF as well as SS (run ``sce_top_route_5``,
   Next), which moves the mean at FF.
3. Repair hold on new nets with estimated wires (for example placement
   estimates for the nets that the repair creates), so that the hold
   buffers are not sized as if they had no wire.
4. Buffer the ``scan_out`` ports in the flow.
