=========================
Novara-SCE interface
=========================

This is what is seen at the ports of ``sce_top`` and ``sce_tile``: the
signals, the packet formats, what reset does, and the outcome wherever two
requests meet on one resource. It is written to verify from. All signals are
synchronous to the rising edge of ``clk`` unless stated otherwise.

Top ports
=========

=========================  ===  =====  ============================================
Port                       Dir  Width  Function
=========================  ===  =====  ============================================
``clk``                    in   1      clock, 943 ps in mode ``func``
``rst_n``                  in   1      reset, active low, asynchronous at the pin
``step_start``             in   1      time-step strobe, one request a cycle high
``step_busy``              out  1      clear, pending start or step in progress
``step_done``              out  1      one-cycle pulse when a step ends
``step_overflow``          out  1      the last started step's packet overflowed
``step_error``             out  1      an error since the last step start
``s_axis_tdata``           in   64     four input addresses, lane 0 in bits 15:0
``s_axis_tkeep``           in   8      two bits a lane
``s_axis_tvalid``          in   1
``s_axis_tready``          out  1
``s_axis_tlast``           in   1      last beat of a packet
``s_axis_tuser``           in   1      set on every beat of a configuration packet
``m_axis_tdata``           out  64     four output addresses, lane 0 in bits 15:0
``m_axis_tkeep``           out  8      two bits a lane
``m_axis_tvalid``          out  1
``m_axis_tready``          in   1
``m_axis_tlast``           out  1      last beat of a step's packet
``scan_en``                in   1      scan shift enable, 0 in mode ``func``
``scan_in``                in   36     scan chain inputs
``scan_out``               out  36     scan chain outputs; 32 to 35 tied low before stitching
=========================  ===  =====  ============================================

Both streams follow AXI4-Stream: a beat moves in a cycle in which TVALID and
TREADY are both high, and a source holds its beat until it moves. Every port is
registered next to its pin.

Spike packets
=============

A spike packet has TUSER low on its first beat. Lane j of a beat is bits
16j + 15 .. 16j of TDATA. It holds an address when both of its TKEEP bits
(2j + 1 and 2j) are set, and no address, without error, when both are clear. Lanes are taken in order, lane 0 first, beat by beat.
TLAST marks the packet's last beat, which may hold no address at all (TKEEP
zero), so an empty packet is one beat with TKEEP zero and TLAST set.

Each address is checked in that order against the map size in force and the
last address kept from the same packet:

=================================================  ===========  ================
Case                                               Address      Flag
=================================================  ===========  ================
lane with exactly one TKEEP bit set                dropped      packet error
row >= rows or column >= columns                   dropped      packet error
not greater than the last address kept             dropped      packet error
(equal or descending)
valid, but 2,048 addresses already kept            dropped      packet overflow
valid                                              kept         none
=================================================  ===========  ================

Dropped addresses take no space in the bank. Spike beats are taken one a cycle
while the fill bank is open, and the receiver keeps taking them until TLAST, so
a long packet never hangs the input. A beat of a spike packet with TUSER set
is dropped whole and sets the packet error. Its TLAST still ends the packet.

Configuration packets
=====================

A configuration packet has TUSER high on its first beat. Each beat is one
command, and takes effect in stream order. The kind is in bits 63:60.

====  ==========  ==================================================================
Kind  Command     Fields
====  ==========  ==================================================================
1     kernel      output channel o in 59:56, input channel i in 55:52, kernel row
                  kr in 49:48, w[o][i][kr][2] in 23:16, w[..][1] in 15:8,
                  w[..][0] in 7:0 (signed 8-bit each)
2     neuron      output channel o in 59:56, leak shift k in 19:16, threshold T in
                  15:0 (signed)
3     map size    rows - 1 in 13:8, columns - 1 in 5:0
====  ==========  ==================================================================

Other bits are ignored. Whether a packet is a configuration packet is taken
from its first beat's TUSER, even when that beat is dropped. A beat is dropped
and sets ``step_error`` when its kind is 0 or 4 to 15, when its kernel row is 3,
when its TKEEP is not all ones, or when its TUSER is low. A map size command
that leaves rows and columns unchanged does nothing. One that changes either
starts a membrane clear, which keeps ``step_busy`` high for 301 cycles. A
configuration beat beyond the two that the skid buffer holds is then first
taken 305 cycles after the map size command.

A configuration packet is held off with TREADY low (after at most the two beats
of the input skid buffer) until all of these hold:

* no step runs;
* the fill bank holds no closed packet, so every earlier spike packet has had
  its step;
* no membrane clear runs.

A pending start does not hold a configuration packet off, because the packet
that the start waits for is not closed yet and so follows the configuration
packet in the stream.

Once its first beat is taken, the packet's beats are taken one a cycle, except
that each beat waits while a membrane clear runs. Note that a spike packet
waiting in the fill bank needs its ``step_start`` before a following
configuration packet can be taken. The strobe must therefore never wait for the
configuration packet's acceptance, or the input stalls for good.

Reset values: all weights 0, every threshold 32767, every leak shift 0, map
64 x 64. With these, no neuron ever fires.

Steps and status
================

A cycle with ``step_start`` high is one strobe. The sequencer holds at most one
pending start. A strobe while none is pending becomes pending, whether or not
a step runs. A strobe while one is pending is dropped and sets ``step_error``.

The pending start begins a step in the first cycle in which all of these hold:

* no step runs;
* no membrane clear runs;
* no configuration packet is open (its first beat taken, its TLAST not yet);
* the fill bank has been closed by a TLAST;
* the step end queue of the output list has a free entry.

At that cycle the banks swap: the closed bank is read by the step and the other
bank starts to fill. The step ends when its last output row has been encoded
into the output list. ``step_done`` pulses for one cycle then.

At the ports, a step starts at the earliest in the cycle in which the previous
step's ``step_done`` is high, and its ``step_error`` and ``step_overflow`` show
from the next cycle. ``step_start`` is registered, so a strobe acts one cycle
after it is seen. When a pending start begins its step in the cycle of
``step_done``, a strobe in the cycle before meets that start and becomes
pending, and an earlier strobe is dropped.

=================  ===============================================================
Output             Value
=================  ===============================================================
``step_busy``      1 in reset and until the clear after reset ends; then 1 while a
                   clear runs, a start is pending or a step runs
``step_done``      1 for one cycle when a step ends
``step_overflow``  set at each step start to the overflow flag of the packet it
                   runs; 0 after reset
``step_error``     set at each step start to the error flag of the packet it
                   runs; set in between by a dropped strobe or a dropped
                   configuration beat; 0 after reset
=================  ===============================================================

Output packets
==============

Each step sends one packet on ``m_axis`` with the step's output addresses in
ascending order, four to a beat, lane 0 first. Every beat but the last has all
TKEEP bits set. The last beat has TLAST and the TKEEP pairs of its lanes
(lanes 0 to n - 1), and its other lanes are zero. A step that fires nothing sends one beat with TDATA and
TKEEP zero and TLAST set. Packets leave in step order, and a packet's beats may
start before its step ends.

Back-pressure never drops data. While ``m_axis_tready`` is low, the output list
(2,048 addresses) fills, then the encoder stops, then the step stalls. The
step end queue keeps four ended steps apart. An entry is freed when the step's
last word, or its empty beat, enters the transmitter, which holds up to six
beats. With ``m_axis_tready`` held low, up to ten steps that fire nothing can
therefore end before any beat is sent, but only four when every step has more
than six words. Once the queue is full, no further step starts.

Reset
=====

The clock must run during reset, and ``rst_n`` must stay low for at least 8
cycles. ``rst_n`` passes two synchronizer flops and one register before it
reaches the logic. Cycles below are counted from the first rising edge that
samples the new level of ``rst_n``, and cycle 1 is the cycle after that edge.

The top's logic enters reset in cycle 3 after ``rst_n`` falls.
``s_axis_tready`` and ``m_axis_tvalid`` are cleared from the synchronizer
output, one stage ahead of the logic behind them, so both are 0 from cycle 3
and no beat moves while that logic is in reset. Input beats and strobes taken
in cycles 1 and 2 are discarded with everything else. The other outputs show
their reset values from cycle 4. The tiles' input registers enter reset one
cycle after the top's logic, and the rest of each tile one cycle after its
input registers, behind the tile's own reset register. In reset:

* ``s_axis_tready`` is 0, so no input beat is taken;
* ``m_axis_tvalid`` is 0, so no output beat is sent;
* ``step_start`` is ignored, and ``step_busy`` is 1;
* ``step_done``, ``step_overflow`` and ``step_error`` are 0.

Reset discards every buffered packet, pending start and step, and returns the
configuration to its reset values. It cuts a packet in flight on either
stream without TLAST. Both streams take ``rst_n`` as their AXI4-Stream reset,
so the spike router and the next layer's engine must be reset with this
engine.

After ``rst_n`` rises:

=====  ======================================================================
Cycle  Event
=====  ======================================================================
3      the top's logic leaves reset
4      ``s_axis_tready`` is first high (the first cycle out of reset), and
       the tiles' input registers leave reset
5      the rest of each tile leaves reset
304    last cycle with ``step_busy`` high, at the end of the membrane clear
306    first cycle in which a configuration beat beyond the two in the skid
       buffer can be taken
=====  ======================================================================

A spike packet can be taken from cycle 4. A strobe in cycle 4 is pending and
starts its step after the membrane clear, once a packet is closed, and a strobe
before cycle 4 is ignored.

Collisions
==========

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests that meet
     - Outcome
   * - membrane macro: a row's reads and writes against the next row's
     - fixed schedule from the row's marker (specification, Broadcast and tile pipeline); they never collide
   * - membrane macro: clear against a row
     - no step starts during a clear
   * - bank fill against bank read
     - different banks; the swap waits for the step to end and the fill bank to close
   * - spike packet while the fill bank is closed
     - held off with TREADY low (after the two beats of the skid buffer) until the next step starts
   * - configuration against a running step or a closed fill bank
     - held off until the steps of all earlier spike packets end
   * - ``step_start`` while a step runs
     - pending; starts when the step ends
   * - ``step_start`` while a start is pending
     - dropped, ``step_error``
   * - ``step_start`` during a clear
     - pending; starts after the clear
   * - ``step_start`` in the first cycle out of reset
     - pending
   * - ``step_start`` in the cycle before a step start
     - the step starts on the old pending request and the strobe becomes pending
   * - output back-pressure
     - list fills, encoder stops, gather stops issuing rows; nothing is dropped
   * - reset against traffic
     - everything in flight is discarded

Tile ports
==========

The tile has no parameter override where it is instantiated. Its inputs come
from registers in the top and its outputs leave from its own registers.

===================  ===  =====  =====  ============================================
Port                 Dir  Width  Edge   Function
===================  ===  =====  =====  ============================================
``clk``              in   1      west   clock
``rst_n``            in   1      west   synchronous reset, active low, registered inside
``scan_en``          in   1      west   scan shift enable
``scan_in``          in   4      west   scan chain inputs
``scan_out``         out  4      west   scan chain outputs, tied low before stitching
``ev_valid``         in   1      west   address event
``ev_last``          in   1      west   end-of-row marker (never with ``ev_valid``)
``ev_column``        in   6      west   column; output row with ``ev_last``
``ev_channel``       in   4      west   input channel
``ev_krow``          in   2      west   kernel row, 0 to 2
``cfg_valid``        in   1      west   configuration write to this tile
``cfg_addr``         in   6      west   register address
``cfg_data``         in   24     west   register data
``mem_ce``           out  1      south  membrane macro chip enable
``mem_we``           out  1      south  membrane macro write enable
``mem_addr``         out  8      south  membrane word address, 4 x row + word
``mem_wdata``        out  256    south  membrane write data, lane j in 16j+15..16j
``mem_rdata``        in   256    south  membrane read data
``fire_valid``       out  1      south  fire word valid, four cycles a row
``fire_data``        out  16     south  fire bits of columns 16w..16w+15
===================  ===  =====  =====  ============================================

Tile registers, written by ``cfg_valid`` with ``cfg_addr``:

============  ===========  ============================================  ============
Address       Name         Data                                          Reset
============  ===========  ============================================  ============
0 to 47       kernel       entry 3i + kr: w[i][kr][2] in 23:16,           0
                           w[i][kr][1] in 15:8, w[i][kr][0] in 7:0
48            neuron       leak shift k in 19:16, threshold T in 15:0    k 0, T 32767
49            width        columns - 1 in 5:0                            63
50            clear        starts a clear of all 256 membrane words      none
51 to 63      none         ignored
============  ===========  ============================================  ============

The top writes kernel and neuron registers to one tile, and the width and clear
to all 16 tiles in the same cycle. A clear writes zero to membrane words 0 to
255 in 256 consecutive cycles and ends within 262 cycles of the write's cycle
in the tile input register. The top sends no event during a clear and no
configuration write while a step runs.
