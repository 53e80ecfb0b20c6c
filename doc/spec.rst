=======================================
Novara-SCE convolutional spiking engine
=======================================

Novara-SCE is one convolutional spiking layer of an always-on vision chip. In
each time step it takes the previous layer's spikes as sorted 16-bit addresses,
convolves them with 3x3 INT8 kernels into 16 output channels of leaky
integrate-and-fire neurons, and sends the spikes that fire as sorted addresses
to the next layer. It is delivered as one ASAP7 hard macro that closes at
943 ps (1.06 GHz) at SS, 0.63 V, 100 C. The chip places three copies, one for
each convolution layer.

The macro is built on two levels. The tile (``sce_tile``) holds one output
channel. It is hardened once and placed 16 times. The top (``sce_top``) holds
the 16 tiles, 22 SRAM macros and the logic that receives, buffers, gathers,
encodes and sends spikes.

The port-level behaviour, packet formats and the outcome of every collision
between requests are given in the interface specification.
This document gives the function, the micro-architecture and its cycle budget,
the memories, the clocking and the floorplan.

Function
========

Addresses
---------

A spike address has 16 bits.

============  ========  ===========================
Field         Bits      Range
============  ========  ===========================
row           15:10     0 to rows - 1
column        9:4       0 to columns - 1
channel       3:0       0 to 15
============  ========  ===========================

Input addresses carry the input channel, output addresses the output channel.
Both are sorted in ascending order of the whole 16-bit value, so by row, then
column, then channel. The map has ``rows`` x ``columns`` positions, each from 1
to 64, set by configuration (64 x 64 after reset). The output map has the size
of the input map (stride 1, zero padding of one).

Convolution
-----------

For output channel o at output row r and column x, the current of a step is the
sum over the step's input spikes (r + kr - 1, x + kc - 1, i) with kr and kc in
0..2 of the weight w[o][i][kr][kc]. Weights are signed 8-bit. The sum is
accumulated in a 12-bit signed accumulator that saturates at -2048 and 2047
after every addition, so the order of addition matters. The order is fixed:

* output rows are processed from 0 to rows - 1;
* for output row r, the input rows r - 1, r and r + 1 are taken in that order
  (kernel rows 0, 1 and 2), skipping rows outside the map;
* within an input row, spikes are taken in their stored (ascending) order;
* each spike adds its weight to every output column x with kc = column - x + 1
  in 0..2, in that same order.

Neuron update
-------------

Every neuron (o, r, x) with x below ``columns`` holds a signed 16-bit membrane
m. Membranes persist from step to step. Once per step, after the current I of
its row is complete, each neuron is updated with its channel's leak shift k
(0 to 15) and threshold T (signed 16-bit)::

    s    = sat16(m + I)
    l    = s - (s >>> k)
    fire = (l >= T)
    m'   = fire ? sat16(l - T) : l

``>>>`` is an arithmetic shift and ``sat16`` clamps to -32768..32767. Note that
k = 0 leaks the whole membrane (l = 0). A neuron fires at most once a step.
Every neuron of every row 0..rows - 1 is updated in every step, also in rows
that receive no input spike, so a step with no input still leaks and can fire.

Membranes are cleared to zero after reset and after a configuration changes
``rows`` or ``columns``. Neurons at columns at or beyond ``columns`` never fire
and their membranes are written as zero.

Output
------

Every neuron that fires in a step gives one output address (r, x, o). The
addresses of one step form one output packet, in ascending order, four to a
64-bit beat. A step in which nothing fires sends one beat with TKEEP all zero
and TLAST set.

Configuration
-------------

In-band configuration packets (TUSER set) load the kernels, the thresholds and
leak shifts, and the map size. A configuration packet is accepted only when
every step of an earlier spike packet has ended, so a spike packet always runs
with the configuration that precedes it in the stream, whatever the timing of
its ``step_start`` strobe. The formats are in the interface specification.

Reference model
---------------

``model/sce_model.py`` is the bit-exact reference model. It works on the input
stream at packet level, since strobes change no data and gives, for each step, the output
packet and the status flags. The testbench's expected data is generated from
it into ``tests/cases/``.

Micro-architecture
==================

Data flow
---------

.. code-block:: text

   s_axis -> sce_receiver -> sce_spike_buffer (fill bank)
                 |                 (swap at step start)
                 | cfg             sce_spike_buffer (read bank) -> sce_gather
                 v                                                   |
             sce_broadcast <----------- events, markers -------------+
                 |
                 +--> 16 x sce_tile --mem_--> 16 x sce_sram_256x256
                           |
                           +--fire_--> sce_encoder -> sce_output_list -> m_axis

``sce_sequencer`` swaps the banks, starts and ends steps, runs the membrane
clear and drives the status outputs.

Units
-----

=====================  =====  ==================================================
Module                 Level  Contents
=====================  =====  ==================================================
``sce_receiver``       top    input skid buffer, packet parser, address checks,
                              lane compaction, configuration decoder
``sce_spike_buffer``   top    two banks, each two ``sce_sram_256x64`` and a row
                              start table in flops
``sce_gather``         top    row loop, three-row stream, kernel row tags, end
                              markers with 16-cycle spacing, row credits
``sce_sequencer``      top    strobe, pending start, bank swap, membrane clear,
                              status outputs
``sce_broadcast``      top    pipelined fan-out of events and configuration to
                              16 tiles, fire return pipeline
``sce_tile``           tile   kernel table, weight select, 64 accumulator cells
                              in 16 chain stages, holding registers,
                              fire-and-leak, membrane port registers
``sce_encoder``        top    row buffers, sorted address encoder, packer,
                              step end queue
``sce_output_list``    top    FIFO in two ``sce_sram_256x64``, transmitter with
                              output skid buffer
``sce_sram_256x64``    both   wrapper of ``fakeram_256x64``
``sce_sram_256x256``   top    wrapper of ``fakeram7_256x256``
``sce_clock_gate``     both   wrapper of ``ICGx1_ASAP7_75t_R``, test enable on
                              ``scan_en``
``sce_reset_sync``     top    two-flop reset synchronizer
=====================  =====  ==================================================

Sizing
------

The number of accumulator cells per tile is the parameter ``COLUMNS`` of
``sce_tile`` (64, accepted from 32 to 64). It is a default of the tile and is
never overridden at the top, because a hardened block is instantiated without
parameter overrides. The trial synthesis sets it (see Sizes and margins).

Broadcast and tile pipeline
---------------------------

The gather sends one event per cycle at most. An event is either an address
(``ev_valid``) with its column, input channel and kernel row, or an end-of-row
marker (``ev_last``) that carries the output row in the column field. Markers
of successive rows leave the gather at least 16 cycles apart. The gather pads
with idle cycles where a row has fewer events.

Times below count from the cycle in which an event is in the tile's input
register (cycle 0).

=====  ============================================================
Cycle  Tile pipeline
=====  ============================================================
0      tile input register (``ev_*``)
1      weight select: three weights of (channel, kernel row) from the
       kernel table, registered as chain stage 0
1 + s  event in chain stage s (s = 0..15); cells 4s..4s+3 add in
       this cycle, the accumulators hold the sum from cycle 2 + s
=====  ============================================================

Cell x adds w[kc] with kc = column - x + 1 when kc is 0, 1 or 2. An end-of-row
marker in stage s moves the four accumulators of group s into the group's
holding registers and clears the accumulators in the same edge, so the next
row's events can follow right behind the marker.

The membrane and fire schedule of a row is fixed to its marker. Word w holds
columns 16w..16w+15, that is groups 4w..4w+3.

=========  ==================================================================
Cycle      Row with its marker in the tile input register at cycle 0
=========  ==================================================================
5 + 4w     word w complete in the holding registers
12 + w     membrane macro sees the read of word w (address row x 4 + w)
14 + w     read data of word w in the tile's port register; fire-and-leak
           stage 1: s = sat16(m + I)
15 + w     stage 2: l = s - (s >>> k)
16 + w     stage 3: fire, m', column mask
17 + w     membrane macro sees the write of word w; ``fire_valid`` and
           ``fire_data`` of word w at the tile's south port
=========  ==================================================================

Reads fall in cycles 12 to 15 and writes in 17 to 20, so one row needs 9
cycles of the single-port macro. With markers at least 16 cycles apart, a row's
writes end (cycle 20) before the next row's reads begin (cycle 28 or later),
whatever the spacing, and the holding registers of word w are reloaded by the
next marker at cycle 18 + 4w at the earliest, after fire-and-leak has taken
them at 14 + w. Outside a row's four reads and four writes and the 256 writes
of a clear, ``mem_ce`` is low and the membrane macro is idle, because an
always-on chip pays for every access. The bench's model of the macro checks
this on every run.

The latency from the gather's output register to the last accumulator is:

===========================================  ======
Stage                                        Cycles
===========================================  ======
gather output register to broadcast root     1
broadcast branch registers                   2
tile input register                          1
weight select (chain stage 0)                1
chain stages 1 to 15                         15
accumulator register of group 15             1
total                                        21
===========================================  ======

The architecture's bound is 24. An assertion in the RTL checks it at every tile in every
bench run on the RTL (netlist runs carry no assertions).

Fire return
-----------

Each tile drives ``fire_valid`` and 16 fire bits for four consecutive cycles a
row, word 0 first. The return pipeline to the encoder has the same depth for
every tile, so the encoder sees all 16 tiles' word w in one cycle, 256 bits.
Masked columns (at or beyond ``columns``) give zero fire bits.

Encoder and output list
-----------------------

The encoder has two row buffers of 1,024 bits (64 columns x 16 channels). The
gather issues a row's events only when it holds a free row buffer (a credit),
so nothing in flight on the broadcast or return pipelines ever stalls. The
encoder scans a buffer two columns (32 bits, in address order) per cycle and
emits up to four set bits per cycle as addresses (r, x, o), so a row takes at
least 32 cycles. A packer collects the addresses into 64-bit words of four
lanes for the output list.

The output list is a FIFO of 512 words in two ``sce_sram_256x64``. A step's end
is kept in a step end queue of four entries in flops: the list position of its
last word, the number of lanes in that word, and whether the step fired
nothing. The transmitter sends the words and marks TLAST and TKEEP from the
queue, so steps whose packets wait in a stalled list stay apart. The sequencer
starts a step only when the step end queue has a free entry.

When the output stream stalls, the list fills, the encoder stops and the gather
stops issuing rows. Nothing is dropped.

Spike buffer
------------

Each bank holds 2,048 addresses in two ``sce_sram_256x64`` (512 words of four
addresses, index n in word n / 4, lane n mod 4; words 0 to 255 in the first
macro). The receiver drops out-of-map, out-of-order and surplus addresses
before they are counted, and packs the rest densely. The bank's row start table
(65 entries of 12 bits in flops) gives, for each row, the index of its first
address; the last entry is the bank's count. The gather reads row r's
addresses from indices start[r] to start[r + 1] - 1.

Sequencer
---------

The sequencer holds at most one pending start. A step begins when a start is
pending and all of these hold: no step runs, no membrane clear runs, no
configuration packet is open, the fill bank has been closed by TLAST, and the
step end queue has a free entry. At that cycle the banks swap. A strobe that
arrives while a start is already pending is dropped and sets ``step_error``.

Cycle budget
------------

Each input address is sent three times, once for each output row in its
kernel's reach, at one event per cycle. The encoder takes at least 32 cycles a
row, one for each two-column window, and one more for every further four
neurons where a window fires more than four. The two row buffers let the
gather and the encoder overlap, so each output row takes about the larger of
its events and its encoder cycles, plus a few cycles for its marker and bank
reads. On a 64 x 64 map, N addresses therefore take at most about
3 x N + 64 x 32 cycles wherever they lie, while no window fires more than four
and ``m_axis_tready`` stays high. For N = 2,048 that is about 8,200 cycles,
within the goal of 8,300. The worst placement packs the addresses into as few
rows as possible. Two full input rows (rows 10 and 11) take 8,143 cycles, and
the same number spread at 32 a row takes 6,220. Back to back, steps with no
input end 2,095 cycles apart. A step in which many neurons fire can exceed the
goal, because the encoder emits at most four addresses a cycle. These three
figures come from a directed simulation of the RTL, outside the bench.

The sustained workload measures the figure as ``FIGURE timestep_cycles N`` in
steady state, with the next packet arriving and its strobe pending during each
step. Each step then begins in the cycle in which the previous ``step_done`` is
high, so N is the largest interval between consecutive ``step_done`` pulses
from the second step on.

Memories
========

==============================  ================  =====  ======================
Use                             Macro             Count  Place
==============================  ================  =====  ======================
membrane store, 16 x 16-bit     fakeram7_256x256  16     top, beside each tile
membranes a word, 256 words
spike list buffer, 2 banks      fakeram_256x64    4      top, input hub
output list FIFO                fakeram_256x64    2      top, output cluster
==============================  ================  =====  ======================

Every macro is single-port, with a one-cycle read (218 ps after the clock) and
50 ps of setup and hold on every input. Both Liberty files are typical only,
so timing derates them by 10% (about 240 ps access and 55 ps hold), and every
figure that rests on them is an estimate. A read presented in cycle t gives its
data in the port register of cycle t + 2. The read data is undefined in a cycle
after a write or after an idle cycle, and the design never uses it then. The
kit's models OR a write into the old word, so the project uses its own models
(``tb/models/``). The macros hold random data after power-up, so the membranes
are cleared after reset and the buffers are read only below their fill counts.

Membrane word w of row r is at address 4r + w, and membrane lane j (bits
16j + 15 .. 16j) belongs to column 16w + j.

Clocks, reset and test
======================

There is one clock, ``clk``, in two modes:

======  ======  ========  =================================
Mode    Period  scan_en   Use
======  ======  ========  =================================
func    943 ps  0         function
shift   10 ns   1         scan shift through every chain
======  ======  ========  =================================

``rst_n`` is asynchronous at the pin. ``sce_reset_sync`` takes it through two
flops, and it is then distributed as a registered synchronous reset, with one
register stage for each tile column. ``s_axis_tready`` and ``m_axis_tvalid``
are also cleared from the synchronizer output, one stage ahead of their units,
so that neither stream moves a beat while the logic behind it is in reset. Each
tile registers its reset once more and resets its logic from that register, so
the fan-out to about 2,770 flops and 65 clock gate enables gets a whole cycle.
Only the tile's three input valid registers and its reset register take the
column's reset directly, which lets the tile take an event or a configuration
beat in the first cycle after reset ends, one cycle before the rest of the tile
leaves reset. For the same reason a tile runs on for one cycle after reset is
asserted, and can finish a membrane read or write in that cycle. The membranes
are cleared after every reset, so this leaves no trace. Every flop is a scan
flop. Clock gates (``sce_clock_gate``) cover the kernel table, each accumulator
group, the fire-and-leak pipeline, the row start tables and the encoder's row
buffers. Every gate's enable includes the synchronous reset, so gated flops are
reset too.

A tile has four scan chains (``scan_in[3:0]``, ``scan_out[3:0]``) of 1,083 to
1,085 flops. The top's RTL joins tile chains in pairs (2,170 flops) on the
first 32 scan ports, the upper and lower tile of each column, and the flow
cuts the top's own flops into chains of similar length on the last four, for
36 chains (``scan_in[35:0]``, ``scan_out[35:0]``). ASAP7's scan flop has only an inverted output, so every
chain inverts at each flop.
The scan ports stand in the RTL with their outputs tied low. Scan flops are
swapped in and the chains stitched by location after placement.

Clock tree
----------

The clock enters on the west edge, near the channel between the band and the
arm, and its root chain runs east along that channel. The tree builder
builds the tree of the top's own registers and clock gates only. Behind the
root chain that tree is delayed by eight buffers (about 120 ps at SS), so that
the tiles can be fed ahead of it.

A tile's registers sit its insertion delay (254 to 273 ps at SS in its slow
view) behind its clock pin. Each tile therefore gets a branch of its own: a
stub buffer beside a tree buffer that is early enough, a buffered wire, and a
buffer in the channel beside the tile's clock pin, so that the tile's
registers line up with the mean of the top's registers. Each SRAM gets a
branch the same way. A membrane macro leads its own tile's registers by 100 ps,
held to 60 to 140 ps at SS, the range for which the tile's ``mem_`` budgets are
derived (Tile port budgets). A spike buffer or output list macro leads the
top's registers by about 60 ps. Every macro input needs 55 ps of hold, so this
lead replaces thousands of hold buffers, and the read paths gain the same time.
The write paths have over 500 ps to spare.

A branch is built from an estimate of its delay, timed, built again from an
earlier tap where it came late, and padded with delay buffers where it came
early. The flow prints the result of each branch against its target. After
global route, branches more than 10 ps early are padded again, and the run
stops (FLW-0978) if a membrane macro's lead then lies outside 60 to 140 ps.
Global route reads some membrane branches up to 42 ps later than the tree's
estimate, and a late branch cannot be padded, so the tree aims the membrane
macros 130 ps ahead and global route pads them back.

The tree builder balances the branches behind the top's 143 clock gates
against the ungated tree by its own wire estimate. On global-route parasitics
the ungated tree, whose nets run around the tiles, came out about 190 ps
slower than on the placement estimate, and the gated registers then led the
free ones by 80 to 146 ps at SS (run ``sce_top_grt_6``). So each gate whose
registers lead the ungated registers' mean by more than 10 ps gets delay
buffers (the tree's LVT buffer, about 16 ps each at SS) in front of its clock
input: once after the tree on the placement estimate, and again after global
route on its parasitics, where the tile and SRAM branches that now come early
against the moved mean are padded too and the new buffers are routed
incrementally. The pads balance the gates at SS, where setup binds. The
ungated tree's extra delay is mostly wire, which does not scale between
corners as the buffers do, so at FF the gated registers still lead by about
20 to 50 ps, which hold repair covers.

The same imbalance moves the register mean against the port registers. On
the routed top the stream registers of ``u_receiver`` and ``u_output_list``
sat 18 to 44 ps behind the mean at SS and 41 to 53 ps behind it at FF, where
the specification allows 47 ps, and the two sequencer flags that drive
``step_error`` and ``step_overflow`` sat about 100 ps ahead of it at SS (run
``sce_top_eco_5``). Two wire stages of the receiver's path keep 82 and 69 ps
of their 100 and 88 ps at FF, where a buffer keeps about 60%. The ECO
therefore re-clocks the port registers before its repair
(``flow/sce_top/port_clock.tcl``): the receiver's common tree buffer and the
output list's port leaf buffers are fed from earlier tree buffers through
chains of the tree's BUFx12f, chosen for a goal at SS and at FF, and the flags
and the strobe move to other leaves near them. On the ECO database of run
``sce_top_eco_6`` every port register lies within the 47 ps at every corner.

The tree builder now and then hangs one sink on a leaf far from its cluster
(92 um on one encoder leaf, 243 ps of clock slew at TT). The ECO moves every
sink more than 40 um from its leaf buffer to a leaf of the same gate or tree
within 20 um. The fix stage after the ECO moves a register clock pin that
hangs on a trunk net of the tree (a net that also feeds leaf buffers) to the
nearest leaf buffer of that net; on the top one such pin read 61.9 ps of
clock slew at TT. The fix stage adds no clock copy to a net that feeds a port
register branch, and clocks the ``step_busy`` flag, which no branch covers,
from a leaf near it (66 ps ahead of the mean at SS before, 34 ps after). On
the final database (run ``sce_top_swap_1``) every port register lies within
the 47 ps at every corner (23.6 ps at most, at SS) and no register clock pin is over 60 ps
at TT.

Sizes and margins
=================

Tile
----

The first synthesis of the tile at ``COLUMNS`` = 64 (run ``sce_tile_place``)
gives 27,467 cells, or 24,930 without buffers and ties, with 4,338 flops and
65 clock gates. That is the nearest count to the planned 26,000 within the
accepted range, since 32 columns would halve the chain and the holding
registers, so ``COLUMNS`` stays at 64. There are more flops than the plan's
3,700 because the fire-and-leak pipeline holds 1,040.

The cell area with scan flops is 3,896 um2. At 58% utilization the core needs
6,717 um2, which at 2:1 is 115.9 x 58.0 um. On the row and site grid the core
is 115.88 x 57.78 um, and with a margin of 1.08 um the tile is 118.056 x
60.108 um, about 18% wider than the plan's first estimate.

==============================  ==============  ===========
Figure                          Value           Source
==============================  ==============  ===========
cells (without buffers, ties)   24,930          synthesis
flops                           4,338           synthesis
cell area with scan flops       3,896 um2       floorplan
core at 58%, 2:1                115.88 x 57.78  floorplan
tile outline                    118.056 x       floorplan
                                60.108 um
scan chains                     4 of 1,083 to   placement
                                1,085 flops
==============================  ==============  ===========

Tile port budgets
-----------------

The budgets count from the mean clock arrival at the tile's registers, in both
modes. Every tile input comes from a top register and every tile output goes
to a top register or to the membrane macro's pins.

==========================================  ==========  =========  ====================================
Ports                                       Input       Output     Derivation
                                            min / max   min / max
==========================================  ==========  =========  ====================================
``ev_*``, ``cfg_*``, ``rst_n``,             20 / 350               top branch register in the channel
``scan_en``, ``scan_in*``                                          beside the west edge: 60 ps
                                                                   clock-to-output and 100 ps of route
``scan_out*``, ``fire_*``                               -20 / 350  top return register below the tile
                                                                   row
``mem_ce``, ``mem_we``, ``mem_addr*``,                  0 / 380    55 ps setup (50 ps + 10%), macro
``mem_wdata*``                                                     clock up to 140 ps early, 185 ps of
                                                                   route; with a 60 ps lead the 55 ps
                                                                   hold ends 5 ps before the edge
``mem_rdata*``                              50 / 300               240 ps access (218 ps + 10%) after
                                                                   a clock at least 60 ps early,
                                                                   120 ps of route; earliest change
                                                                   56 ps after the edge (196 ps
                                                                   access, 140 ps lead)
==========================================  ==========  =========  ====================================

The membrane macro's clock leads the tile's registers by 100 ps, held to 60 to
140 ps at SS (Clock tree). Each maximum takes the worse end of that range for
setup and each minimum the worse end for hold. Inputs are driven by a BUFx2
and outputs see 10 fF, or 20 fF on the membrane bus, which crosses up to about
90 um of channel to a 5 fF macro pin.

The L
-----

The double row is two tile rows and the macro row between them, with a gap of
``TOP_MACRO_GAP`` on each side of the macros: D = 2 x 60.108 + 84.000 + gaps =
209.616 um. The arm holds one double row in 45% of the height, and the band one
double row and the 12 um channel below the arm in 55%, so

    H = max(D / 0.45, (D + 12) / 0.55) = max(465.8, 402.9) = 466.0 um

on the row grid, and the arm binds. W = 1.5 H = 699.0 um. The notch is 0.4 W x
0.45 H = 279.6 x 209.8 um, with the inner corner at (419.4, 256.2) um, and the
die area is 267,102 um2.

==============================  ==================
Figure                          Value
==============================  ==================
bounding box W x H              699.030 x 466.020 um
notch                           279.612 x 209.790 um
inner corner                    (419.418, 256.230) um
die area                        267,102 um2
column pitch                    130.056 um
plain channels                  12 um
==============================  ==================

The column pitch is the tile width plus a 12 um channel. Three columns and
the west channel take 402 um of the arm's 419 um, and five columns take 662 um
of the band's 699 um. The rest, at the arm's and the band's east ends, holds the
input hub and the output cluster.

Top port budgets
----------------

The top's port budgets are the specification's: 380 ps on the input stream
(the spike router abuts the notch), 470 ps on the output stream (the next
layer's engine is across the die) and 420 ps on the strobe and status, each
counted from the mean clock arrival at the registers. Every top port is
registered next to its pin. A neighbour drives each input from a port register
through a BUFx4 at its own edge. Outputs see 10 fF (a pin and about 40 um of
wire), and the output stream 20 fF, because the next engine's first repeater is
about 100 um away. Scan data ports get 350 ps each way, as in the tile. The
350 ps that the constraints also give ``scan_en`` binds only in the flow, which
leaves it free. Both sign-off modes hold it constant by case analysis, so it is
a static mode pin there, at the tile and at the top.

IR drop
-------

The requirements allow 3% of static drop on each rail. Because the drops of
the two levels add, the tile is given 1% and the top 2%, as the locked limits
of each level state.

Floorplan
=========

The outline is an L, a bounding box of 3:2 with a notch of 40% of the width by
45% of the height at the top right. The notch holds the spike router that
feeds this engine from the layer before. The die is drawn as the L polygon
itself.

The tiles sit in two double rows. The arm holds a double row of three columns
(six tiles) and the bottom band one of five columns (ten tiles), the left
three under the arm's. In each double row the upper tile is placed R0 with its
port edge down and the lower tile MX with its port edge up, so both face the
macro row. Every plain channel between tiles is 12 um, including the channel
along the west edge and the one between the band and the arm.

The band is 46 um taller than its double row and that channel need. Under
the arm this height lies along the south edge. The band's two columns under
the notch stand on the south edge instead, so the height gathers under the
notch as one region of 44 x 290 um next to the inner corner. That region
holds the input hub.

The tile's ``mem_`` pins are centred on its south edge (x = 34.0 to 84.0 um),
so the R0 and the MX copy of a tile reach their macros alike. In each column
the two membrane macros stand apart with their pin edges turned to one shared
channel in the middle of the column, under the ``mem_`` pins of both tiles.

The input stream enters on the notch's west edge just above the inner corner.
The four spike buffer macros are stacked against the same edge from the north
edge down, with their pins facing west. The receiver, the spike buffer's row
start tables, the gather, the sequencer and the broadcast root stand below
them at the inner corner and in the region under the notch. The first layout
had no such region. There the hub had only the arm's east end, 29 um wide
beside the macros, and its logic spilled into the channel between the band and
the arm, which global routing could not clear. The output list macros are
stacked against the east edge, level with the lower tiles under the notch, with
the encoder and the transmitter beside them and the output stream on the south
edge. Clock, reset, strobe, status and scan pins are on the west edge, near the
channel between the band and the arm. The broadcast branch registers and the
fire return registers are copied for each column, so that each copy can stand
near its own column.

Power
-----

Tiles carry followpins on M1 and M2 and straps on M5 and M6, with their
supply pins on M6, and route signals to M5. The top has followpins in its own
rows, M5 and M6 straps over its logic and macros, and a mesh on M8 and M9
over the whole L that reaches the tiles' M6 pins through stacked vias. M7 is
kept for the top's signals. IR analysis uses 1.5 mW for each 256x256 macro
and 0.6 mW for each 256x64 macro.

RTL freeze
==========

The RTL is frozen at commit 2ad4580. Its last change gave the encoder's window
stage a skid register, because the ready of every encoder stage reached the
row buffers' clock gate enables (the top's first clock tree run). From then on
an RTL change needs a reason from a report, a review or a failing test, and
the change and its reason are listed here.

===============================  ===========================================================
Change after freeze              Reason
===============================  ===========================================================
Tile reset register              The top's first sign-off run missed setup by 39.1 ps at SS
                                 (83.9 ps in flat timing) from a column's reset register
                                 through a tile's ``rst_n`` into its reset fan-out, which
                                 had only 593 ps of the period after the top's 350 ps leg.
Tile scan chains joined in RTL   The same run's equivalence check failed on the 64 tile scan
                                 inputs that the stitching connected after synthesis.
Encoder prefix counts as flat    The same run's RTL check found 99 registers without a
vectors                          partner and 1,645 that differed. Yosys kept the arrays
                                 ``byte_prefix``, ``byte_count`` and ``select_prefix`` as
                                 a few wide words and named their flops after those words,
                                 so the check paired them with the wrong elements. The
                                 logic is unchanged.
Tile checks wait for a full      The top's gate-level simulation (run ``sce_top_eco_5``)
reset (simulation only)          failed in its first cycle on a tile's broadcast bound
                                 assertion for some seeds (seed 3 of the synthesized netlist,
                                 seeds 1 and 2 of the routed one). The top's reset registers
                                 start random, so the tile's ``rst_n`` pulsed low before the
                                 real reset and armed its checks on random state. The checks now arm after
                                 eight cycles of reset. The code is outside synthesis.
Stream ports cleared from the    No port may take a transfer while the logic behind it is in
reset synchronizer               reset, and AXI4-Stream requires TVALID low in reset. Cleared
                                 by their units' reset registers, ``s_axis_tready`` and
                                 ``m_axis_tvalid`` lagged their units by one cycle, so a beat
                                 could move in a unit's first reset cycle. Bench run
                                 ``reset_ports`` fails on any handshake from cycle 3 of a
                                 reset.
===============================  ===========================================================

The sizes below are measured on the routed databases of that RTL (runs
``sce_tile_recovery`` and ``sce_top_route``). The top's rows cover the
channels, the hub region and the columns' middles, so its own cells fill only
a small part of them.

==========  ==============================  ===========  ======================================
Level       Die                             Area         Utilization
==========  ==============================  ===========  ======================================
sce_tile    118.056 x 60.108 um             7,096 um2    61.7% of the core (4,107 um2 of cells)
sce_top     L in 699.030 x 466.020 um,      267,102 um2  63.3% of the die in macros and cells;
            notch 279.612 x 209.790 um                   own cells 6,574 um2 on 84,264 um2 of
                                                         rows (7.8%)
==========  ==============================  ===========  ======================================
