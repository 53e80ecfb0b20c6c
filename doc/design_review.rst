=============
Design review
=============

The architecture was reviewed before any design work by reviewers who had only
the requirements and the plan. Each finding below came with a concrete failing
case. The plan and this specification carry the fixes. A second set of cases
(S1 to S5) was raised later by reading the plan, and each of them held for the
plan as first written. S6 and S7 came from the first layout of the top, and
their fixes changed the floorplan and the clock structure. S8 came from a
reading of an RTL change made after the freeze against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 8 8 28 28 28

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Test or run that covers it
   * - R1
     - high
     - One spike at (0, 5, 0) gives markers 2 cycles apart, so row 0 takes row 1's current and the membrane port sees two rows at once.
     - The gather keeps markers at least 16 cycles apart. Fire-and-leak takes each word when its groups hold it, and the membrane port runs a fixed schedule from the marker.
     - bench run ``review``: one spike at (0, 5, 0), rows 19 and 20 dense with 21 to 23 empty, row 61 dense with 62 and 63 empty, an empty step after a step that left membranes at or above threshold
   * - R2
     - high
     - 40 columns and a spike at column 39 fire a neuron at column 40, and a map change between fill and step mixes sizes.
     - Columns at or beyond the width are masked in the tile. Out-of-map addresses are dropped. A map size change clears the membranes.
     - bench run ``edges``: 40 columns with a spike at column 39, 32 x 32 with a spike at column 31; bench run ``config``: map change after a packet's fill and before its step
   * - R3
     - medium
     - ``step_start`` had no acceptance rule (strobe during a stall, right after reset, mid-configuration, right after TLAST).
     - One pending start with explicit start conditions; a second strobe while pending is dropped and sets ``step_error``; busy from reset to clear end.
     - bench runs ``review`` and ``reset``: strobe while busy, in the first cycle after reset, during a configuration packet, one cycle after TLAST, two strobes while pending
   * - R4
     - medium
     - 3,900 flops a chain on 16 scan ports against a bound of 1,500.
     - Four chains a tile (1,085); 36 top chains, the longest two tile chains (2,170 flops).
     - scan shift simulation through every chain; floorplan and scan check in CI
   * - R5
     - medium
     - A flop behind a closed clock gate never sees a synchronous reset.
     - Every clock gate's enable includes the synchronous reset.
     - gate-level runs from random starts and from all ones; four-state reset check
   * - R6
     - high
     - Channels of 52 and 72 um between tiles, the band 8 um short, no room for the west column's ports.
     - Every plain channel between tiles is at most 12 um, a 12 um west channel, H = max(D / 0.45, (D + 12) / 0.55), top logic in two clusters.
     - floorplan check in CI measures every gap between tiles on the placed top
   * - R7
     - medium
     - About 4,700 macro inputs each need 2 or 3 hold buffers at FF.
     - The 22 macros get their own clock branches. The six spike buffer and output list macros lead the top's registers by about 60 ps, and the 16 membrane macros lead their tile's registers by 100 ps, held to 60 to 140 ps at SS, the range of the tile's ``mem_`` budgets.
     - top clock tree and hold repair run (hold buffers counted), hold slack at FF; the first tree (run ``sce_top_cts``) does not meet it yet. Global route stops (FLW-0978) if a membrane macro's lead lies outside 60 to 140 ps.
   * - S1
     - high
     - Reads at 0, 4, 8, 12 and writes 5 cycles later collide with the next row's first read when markers are 17 cycles apart.
     - Reads of the four words in consecutive cycles (12 to 15 after the marker), writes in consecutive cycles (17 to 20); a row uses 9 cycles of the port, so no spacing of 16 or more collides.
     - bench run ``review``: rows whose markers are 16, 17 and 18 cycles apart
   * - S2
     - high
     - A configuration packet waiting behind a spike packet was applied before or after that packet's step depending on when its strobe arrived.
     - A configuration packet is taken only after the steps of every earlier spike packet have ended.
     - bench run ``config`` and ``review``: strobes early and late around configuration packets give the same output
   * - S3
     - high
     - With the output stalled, the list could not keep the ends of steps apart (steps firing 5, 3 and 0 addresses).
     - A step end queue of four entries (last word, lane count, empty flag) in flops; a step starts only with a free entry.
     - bench run ``backpressure``: steps firing 5, 3 and 0 addresses while ``m_axis_tready`` is low
   * - S4
     - medium
     - R0 and MX tiles have their membrane pins in the same half, so one macro per column faces away from its tile and 520 nets cross it.
     - The tile's ``mem_`` pins are centred on its south edge, and the two macros of a column turn their pin edges to one shared channel between them.
     - floorplan check in CI; top placement picture
   * - S5
     - medium
     - Out-of-map addresses dropped by the gather still take bank space, so valid addresses are lost to a false overflow.
     - The receiver drops out-of-map addresses before they are counted, and the gather has no filter.
     - bench run ``errors``: a 32 x 32 map with 100 addresses beyond column 31 in row 0 and 2,000 valid ones after them
   * - S6
     - high
     - The hub beside the four spike buffer macros is 29.4 um wide, so the receiver, the row start tables and the gather spill into the 12 um channel between the band and the arm, and global route keeps 4,463 congested gcells.
     - The band's two columns under the notch stand on the south edge, which gathers the band's spare height into a 44 x 290 um region at the inner corner for the hub.
     - global route of the placed top with no overflow (run ``sce_top_hub``); floorplan check in CI
   * - S7
     - high
     - On one tree with the tiles, the builder spreads the registers' clock over 400 ps, clocks the encoder's gates 550 ps before the flops that drive their enables (-763 ps), and leaves hold at -266 ps on membrane macro inputs after 13,003 buffers.
     - The tree serves the top's own registers. Tiles and SRAMs get branches of their own, timed to their targets, and the register tree is delayed behind the root chain. The encoder takes a window through a skid register, so the gate enables come from flops.
     - top clock tree runs (run ``sce_top_cts_2``); bench, all nine runs, for the skid register
   * - S8
     - high, open cases low
     - The top's first sign-off run (``sce_top_signoff``) missed setup by 39.1 ps at SS from a column's reset register through a tile's ``rst_n`` into the tile's reset fan-out, and equivalence failed on the 64 tile scan inputs that stitching joined after synthesis. Three smaller cases remain after the change. A tile still drives ``mem_ce``, ``mem_we`` and ``fire_valid`` in the first cycle after ``rst_n`` falls (a write of row 8, word 1 in a directed run), which the interface's Reset section does not state. No run in the repository makes a tile access in the first cycle out of reset, because the top's clear reaches a tile's input register four cycles after that register leaves reset. The specification gives the reset register 3,700 flops at the west edge, but it drives 2,767 flops and 65 clock gate enables, and no flow step places it.
     - Each tile resets its logic from its own register (``reset_n``), and only ``event_valid``, ``event_last`` and ``config_valid`` take ``rst_n``. No control register leaves reset in another state, because in the first cycle out of the old reset every register behind the input registers saw its inputs in their reset state and kept its reset value. Only data registers without reset (chain column and weights, the fire-and-leak stages) load once more, and each is reloaded before use. The top's RTL joins chain k of the upper tile into chain k of the lower one on scan ports 0 to 31 in the floorplan's pair order (tiles 10 and 11, 0 and 1, 12 and 13, 2 and 3, 14 and 15, 4 and 5, 6 and 7, 8 and 9), and the top's own chains take ports 32 to 35. The smaller cases need a sentence in the interface, a first-cycle clear with a check on ``mem_ce`` in the tile's four-state run, and the measured fan-out in the specification.
     - Bench, all nine runs, 6,235 cycles a step. Its run ``reset`` sends a beat and a strobe in the first cycle out of reset at the top's ports. The four-state reset check passes on the RTL of the top and of the tile with 12 reset cycles and with the minimum of 8, and ``step_busy`` falls 305 cycles after reset. A directed run outside the repository drove the tile before and after the change with one stimulus: a kernel write, a marker and a clear each in the first cycle out of reset, and resets during a row's reads and writes. Outputs were equal except in the first cycle of each reset, and the membranes were equal at the end. The tile and top flows, equivalence and timing have not been rerun on this RTL.
