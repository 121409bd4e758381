===============================================================================
Arandal-RXBF Specification
===============================================================================

-------------------------------------------------------------------------------
1  Design
-------------------------------------------------------------------------------

Arandal-RXBF (level and top module ``rxbf``) is the 32-channel receive
beamformer of the portable ultrasound chip. It is implemented flat on IHP SG13G2
with the approved cell list and ten RM_IHPSG13_1P_256x48_c2_bm_bist macros, at
136 MHz (7.35 ns) on the slow corner. The front end delivers 32 channels of
12-bit samples at 34 MS/s, one set every fourth ``clk`` cycle. Each lane reads
delayed samples of its channels from the sample windows, interpolates them at
1/16 sample, weights them and accumulates them. A reduction switch adds the
cluster partials into 24-bit beam samples. At LANES = 4 one beam sample leaves
every 8 ``clk`` cycles and the depth advances by 2 input samples per output,
so the block delivers 17 MS/s, half the input rate. Tables and line parameters
arrive over the chip's register ring on ``ring_clk``.

LANES sizes the datapath. It must divide the 32 channels evenly and give every
cluster the same number of lanes, so its legal values are 4 and 8. rxbf uses
LANES = 4 (section 2). A lane then carries C = 8 channels, one output leaves
every 8 cycles and the depth advances by 2. At LANES = 8 a lane carries C = 4
channels and one output leaves every 4 cycles. Both give 4.25 MS/s per lane.
Six lanes would leave some lanes with six channels and 3.8 MS/s, below the
requirement.

The eight-lane derivative rxbf8 (level and top module ``rxbf8``) is the same
frozen RTL at LANES = 8. Its top has rxbf's ports and holds rxbf as the single
instance ``u_rxbf``. rxbf8 delivers one beam sample for each input sample,
34 MS/s, with one output every 4 cycles and a read-to-output latency of
10 + C = 14 cycles. From release 3.0 rxbf's layout is closed at 160 MHz
(6.25 ns) and is signed off both as rxbf at 136 MHz and as the fast grade
rxbf160 at 160 MHz, for a front end that samples at 40 MS/s (section 16).
Release 3.1 adds a channel mask to both designs as an ECO on the routed
layouts of release 3.0 (section 17).
Figures of builds and runs in this document are rxbf's unless rxbf8 or
rxbf160 is named.

Everything seen at the ports and registers, including the arithmetic bit for
bit, is defined in the Arandal-RXBF Interface. This document gives the design
behind it and derives its limits.

-------------------------------------------------------------------------------
2  Sizing
-------------------------------------------------------------------------------

LANES was set after the first full synthesis of the RTL (flat, approved cells,
slow corner) to the legal value whose cell count is nearest the planned 32,000
cells. The two counts are given in the following table.

=======  ===  ========  ==================
LANES    C    Cells     Above 32,000
=======  ===  ========  ==================
8        4    58,517    26,517
4        8    46,198    14,198
=======  ===  ========  ==================

Four lanes are nearer, so rxbf uses LANES = 4. Its count stays above the
planned figure and is reported as it is, neither padded nor cut. LANES = 8
remains a legal build of the same RTL. The latest synthesis of the current RTL
gives about 45,800 cells at LANES = 4 (45,777 in runs R12 to R17).

A build that keeps each unit as a module gave the counts by unit at LANES = 8
in the following table. The tables with the delay and apodization states, and
the ring node with its registers, make up the rest. Logic is optimized across
the unit borders in that build, so the flat count, not the sum of the units,
gives the size.

=======================  ======  =======
Unit                     Count   Cells
=======================  ======  =======
Lane                     8       26,560
Capture                  4       3,239
Window                   8       3,221
Reduction switch         1       2,196
Line sequencer           1       601
Input registers          1       386
=======================  ======  =======

rxbf8, the frozen RTL at LANES = 8, has the size given in the following table.

===========================================================  ===============
Item                                                         rxbf8
===========================================================  ===============
Cells of the synthesized netlist, the ten macros aside       58,714
Area of the synthesized cells and the macros                 1,978,035 um2
Cells in the sign-off's size check, buffers and ties aside   56,190
Registers                                                    17,954
===========================================================  ===============

Cell counts of a synthesized netlist leave the ten macros aside throughout,
as the sign-off's record does. The synthesis of the RTL with the error flag
of release 1.3 gives 45,577 cells for rxbf and 58,510 for rxbf8, and the
layouts keep the netlists of release 1.2 (section 14). The RTL of release
2.0, with its clock gates, gives 44,513 and 57,412 cells, and each design is
laid out from its own netlist (section 15). The RTL of release 3.0, with the
split adds of the fast grade, gives 45,018 cells for rxbf synthesized at
6.25 ns and 57,823 for rxbf8 at 7.35 ns (section 16).

-------------------------------------------------------------------------------
3  Units and data flow
-------------------------------------------------------------------------------

Data flows from the west edge through the capture stages into the windows, from
the windows into the lanes, and from the lanes through the reduction switch to
the east edge. The units are listed in the following table.

=======================  ========  ============================================
Unit                     Count     Function
=======================  ========  ============================================
Input register           1         Registers ``smp_*`` at the west edge and
                                   ``line_start`` at the north edge
Capture                  4         Packs four samples of each of its cluster's
                                   8 channels into 48-bit words
Window                   8         256x48 SRAM, port owned cycle by cycle by
                                   the lane's channels, write buffer
Lane                     LANES     Read caches, select, interpolation, weight
                                   multiply, accumulation over C channels
Focus-delay generator    1         32 channel states, one update path per lane
Apodization              1         32 channel states, one update path per lane
Tables                   2         Profile and apodization SRAMs, fetch
                                   schedule, preload, ring slot
Reduction switch         1         Cluster sums, rounding, shift, saturation,
                                   ``beam_*`` registers
Line sequencer           1         Line start, output timing, depth count,
                                   abort and error events
Ring node and registers  1         Forwarding and decode on ``ring_clk``,
                                   crossing, registers, five counters, table
                                   access
=======================  ========  ============================================

Cluster k contains capture k, windows 2k and 2k+1 and LANES/4 lanes, and owns
channels 8k to 8k+7. Each window's read data fans out to the lanes of its
cluster. At LANES = 4 the single lane of cluster k carries all eight channels,
phases 0 to 3 in window 2k and phases 4 to 7 in window 2k+1. At LANES = 8 lane l
carries the four channels of window l. Lane l processes channel l C + phi in
phase phi of each output period, and all lanes run in lockstep.

The line sequencer drives one step interface to the delay and apodization units.
It asks for the state of phase phi of every lane, and the units answer one cycle
later with {di, f} and the weight for every lane. At each line start it sends a
one-cycle ``line_begin``, which makes the tables clear their channel states,
mark every fetch in flight as stale and preload the new line.

-------------------------------------------------------------------------------
4  Pipeline and latency
-------------------------------------------------------------------------------

Output n leaves in cycle T(n) = 4 (L + n) + 16 of its line (Interface,
section 5). Cycle 0 is the cycle in which ``line_start`` is sampled at the pin,
and the registered line start acts in cycle 1. The read of the lane's phase-0
channel for output n is issued in cycle T(n) - (10 + C), that is 18 cycles
ahead at LANES = 4 (14 at LANES = 8), and the read of phase phi follows phi
cycles later. The path from that read to the output takes exactly 10 + C cycles
and never waits for a slot. Its stages are given in the following table.

==============================  ======  =======================================
Stage                           Cycles  Content
==============================  ======  =======================================
SRAM access                     1       Address and enable at the macro
Read data register              1       Register at the macro's pins
Cache                           1       lo and hi words of the channel
Select                          1       x[i] and x[i + 1] from the two words
Interpolation                   1       16-bit weighted sum
Weight multiply                 2       16 x 16 bits, signed by unsigned,
                                        carry-save rows then the final add
Accumulation                    C       Sum over the lane's C channels
Cluster sum                     1       Register beside the reduction switch
Reduction switch                1       Sum and rounding
Output register                 1       Shift, saturation, ``beam_*``
==============================  ======  =======================================

The step that asks the tables for a channel's state comes four cycles ahead of
that channel's read. The four cycles hold the table answer, the read position,
the cache decision and the port register. The cluster-sum registers stand beside
the switch, so the wire from each cluster (up to 1.1 mm) has a cycle of its own.
A word that stays cached serves later outputs of the channel without a new read.

Before the first output of a line every channel primes its cache. A priming
period, one output period (C cycles) ahead of output 0, reads the word that
holds the channel's first sample, and output 0 then reads the word after it.
The priming step of phase 0 is in cycle 4L + 2 - 2C, and its read is in cycle
4L + 6 - 2C, which is T(0) - 10 - 2C.

-------------------------------------------------------------------------------
5  Memories and port schedules
-------------------------------------------------------------------------------

5.1  Memories
=============

The ten macros are RM_IHPSG13_1P_256x48_c2_bm_bist behind the wrapper
``rxbf_sram_256x48``, which ties the BIST inputs inactive and A_DLY to 1. Their
organization is given in the following table.

===========================  ==========================  ========================
Memory                       Address                     Word
===========================  ==========================  ========================
Window w, channels 4w..4w+3  {channel[1:0], word[5:0]}   Four 12-bit samples
Profile table                {p[4:0], segment[2:0]}      Segment fields
Apodization table            {p[4:0], zone[2:0]}         Zone fields
===========================  ==========================  ========================

Each channel has 64 words, that is 256 samples, in its window. The macros'
address, data and enable inputs come from registers without asynchronous reset
that are cleared through ``core_srst_n`` (section 9.2), so a reset never moves
them near a clock edge and never writes a word.

5.2  Window port
================

In every cycle of the output period the window port belongs to the channel that
its lane processes in that cycle. A channel reads at most one word per output,
in its own cycle, as the first stage of that output's pipeline. No other read
can claim that cycle, so a read never waits and never meets another read.

A channel needs at most one read per output because its read position moves by
at most 2 STEP samples per output (Interface, section 4.7). At LANES = 4 the
move is at most 4 samples, which crosses at most one word boundary. At
LANES = 8 the move is at most 2 samples. When the word index of a channel moves
to m', its position is at most 4m' + 1, because it was below 4m' one output
earlier. The next move of the index needs a position of 4m' + 4, three samples
on, which takes at least two outputs. In steady state a channel at LANES = 8
therefore reads in at most every second output period. The exception is a line
start, where the priming read, the read of output 0 and a read of output 1 can
follow one another. A channel then still reads in at most three of any four
consecutive output periods.

Writes take the cycles without a read. The four channels of a window complete
their words in the same cycle, once every 16 cycles, and the capture stage
loads them into a write buffer. The first write of a batch can use the load
cycle itself. Any 8 consecutive cycles hold at most 4 reads of a window at
LANES = 4, where each channel has one turn in them, and in steady state at
LANES = 8, where each channel has two turns and reads in one at most. The four
writes then finish within 8 cycles of the load.

At a line start at LANES = 8 that rule does not hold. The priming reads and the
reads of outputs 0 and 1 can fill 12 consecutive cycles, so a window can see
12 reads in 16 cycles. No 16 cycles hold more, by the three-in-four rule above.
The four writes still fit, because a loading batch can use its load cycle, and
every batch is written before the next one loads. Over a 16-cycle frame a window
therefore makes at most 12 reads and 4 writes, within the sixteen cycles that
the requirements give each port.

The write latency W runs from the edge that samples the last sample of a word
at the pin to the edge that writes the word. It is 2 cycles at least, one for
the input register and one for the port register, plus the cycles that the word
waits in the buffer. W is at most 9 cycles at LANES = 4, and at LANES = 8
outside a line start. At a line start at LANES = 8 the last word of a batch can
wait 15 cycles, so W reaches 17. Section 8 takes the larger figure.

5.3  Table port
===============

Each table port runs a frame of 4 cycles. Three cycles of each frame serve
fetches, in round-robin order over the channels whose current or next entry is
empty. The fourth serves ring reads and writes, so ring access never costs the
datapath a fetch. A fetch passes the grant, the port register, the macro access
and the read register, and its data is written to the channel state four cycles
after the grant.

At ``line_begin`` each table loads entries 0 and 1 of all 32 channels, 64
fetches. The arbiter grants nothing in the ``line_begin`` cycle, so the 64th
grant comes 85 or 86 cycles after it, and the last data is written 89 or 90
cycles after it, depending on the slot in which ``line_begin`` falls. The
sequencer must leave at least 110 cycles between ``line_begin`` and the first
step, 20 more than the preload takes, and section 8 shows that it does.

When a channel moves to a new segment or zone, its next-entry buffer empties and
one fetch refills it. If all 32 channels change at the same output, the 32
fetches take about 11 frames, and the last data is written 46 or 47 cycles after
the first change. From segment 1 and zone 1 on, segments and zones are at
least 12 samples of depth long (Interface, section 4.7), which is 6 outputs of
8 cycles at LANES = 4 and 12 outputs of 4 cycles at LANES = 8, 48 cycles at
either value. Every refill therefore lands before the channel's next change.

5.4  Line starts
================

A line start acts in cycle 1 of the new line. The old line's output due in
cycle 0 still leaves, because the pin itself stops the output registers from
cycle 1 on. In the lanes the line start clears every stage, and each window
read issued in cycle 1 or in the two cycles before it is marked stale. When such
a read reaches the cache stage its data is dropped and it is counted, at most
one per lane in a cycle. In the tables, ``line_begin`` (cycle 2) clears the live
bit of every fetch between the grant and the return. Such a fetch is dropped and
counted when it returns, at most one per table in a cycle. STALE_COUNT adds both
counts. Fetching starts only at the first ``line_begin`` after a core reset, so
the count stays 0 until the second line start.

-------------------------------------------------------------------------------
6  Arithmetic widths
-------------------------------------------------------------------------------

The widths follow from the ranges of the Interface, section 4.5, and no sum can
overflow. The least width of each value is given in the following table.

==========================  =====================================  ==========
Value                       Range                                  Bits
==========================  =====================================  ==========
Sample x                    -2048 to 2047                          12 signed
Interpolated y              -32768 to 32752                        16 signed
Weight                      0 to 65535                             16
Product q                   -2,147,450,880 to 2,146,402,320        32 signed
Lane or cluster partial     below 2^34 in magnitude (8 channels)   35 signed
Channel sum a               below 2^36 in magnitude (32 channels)  37 signed
Rounded sum a + 2^(S-1)     below 2^36 + 2^30                      38 signed
Delay d                     0 to 2^28 - 1, wraps by definition     28
Segment end e_p             at most 16,382                         14
Read position i             at most 8191 + 255 = 8446              14
==========================  =====================================  ==========

The interpolated sample is a convex combination of two samples scaled by 16, so
it stays within 16 times the sample range and fits 16 bits exactly. The lane
forms it as 16 x0 + (x1 - x0) f modulo 2^16. The product is below 2^31 in
magnitude. The sum of 32 products is below 2^36, since 32 x 32768 x 65535 is
less than 2^36. The segment end is compared only with depths up to 8191, and
grows only after a depth has reached it, so it never exceeds 8191 + 8191 and its
14 bits cannot wrap.

-------------------------------------------------------------------------------
7  Delay accuracy
-------------------------------------------------------------------------------

The delay accumulator d holds 20 fraction bits. The slope is stored with the
same 2^-20 resolution, so its quantization error is at most 2^-21 sample per
input sample when the table is computed with rounding, and below 2^-20 with
truncation. A segment is at most 8191 samples long, so the error that builds up
over the longest segment is below 8191 x 2^-20 < 2^-7 sample, a quarter of the
1/32 sample allowed. Each segment starts afresh from its start delay (8.6
format, placed at bit 14 of d), so errors never carry from one segment to the
next. The start itself is quantized to 1/64 sample, at most 1/128 with
rounding, and the two errors together stay below 1/64 sample.

-------------------------------------------------------------------------------
8  Bounds on the line latency
-------------------------------------------------------------------------------

The line latency L (in samples) must let the newest sample of every output reach
the window before it is read, and keep the oldest one in the window until it has
been read. The Interface, section 4.7, sets 32 <= L, max(di) + 16 <= L and
L <= min(di) + 240. The derivation follows.

Output n of a channel with read position i = n + di reads word m + 1 with
m = i >> 2, whose last sample is 4m + 7 <= n + di + 7. That sample is sampled in
cycle 4 (n + di + 7) and written W = 17 cycles later at most (section 5.2). The
earliest read of the word is the priming read, T(n) - 10 - 2C. The condition

    4 (n + di + 7) + 17 <= 4 (L + n) + 16 - 10 - 2C

gives L >= di + 9.75 + C/2, that is di + 13.75 at LANES = 4 and di + 11.75 at
LANES = 8. The rule L >= max(di) + 16 keeps at least 2.25 samples (9 cycles) in
hand. The words that wait longest at a line start hold samples near sample L,
which no read needs that early, so the margin is larger in practice.

The window holds 64 words per channel. Word m + 1 is overwritten by word
m + 65, which is complete when sample 4m + 263 >= n + di + 260 arrives and is
written at least 2 cycles later. The latest read of word m + 1 is the phase
C - 1 read, T(n) - 11. The condition

    4 (L + n) + 16 - 11 < 4 (n + di + 260) + 2

gives L <= di + 259. The rule L <= min(di) + 240 keeps 19 samples in hand. Both
rules together allow a delay spread of 224 samples across the aperture, against
the 103 samples that the probe geometry needs.

The lower bound L >= 32 comes from the preload. ``line_begin`` is in cycle 2,
and the priming step of phase 0 in cycle 4L + 2 - 2C, four cycles ahead of the
priming read. At L = 32 and LANES = 4 the gap is 112 cycles (120 at
LANES = 8), against the 110 that the sequencer must leave for the preload
(section 5.3).

-------------------------------------------------------------------------------
9  Clocks, resets, crossings and test
-------------------------------------------------------------------------------

9.1  Clocks
===========

The clocks are given in the following table.

============  ========  ========  ==========================================
Clock         func      shift     Domain
============  ========  ========  ==========================================
``clk``       7.35 ns   40 ns     Datapath, tables, registers
``ring_clk``  100 ns    40 ns     Ring node and its side of the crossing
============  ========  ========  ==========================================

The two clocks are asynchronous. The ``clk`` tree is built from the pin at
mid-height on the east edge with buffers of at most x8, and each leaf drives at
most eight sinks, the Liberty fanout limit. The tree builder lays the trunk from
the pin on Metal4 and Metal5. A trunk built by hand to the centre of each band
(run R10) left the gated branches unbalanced and was dropped. In rxbf8 each
macro has a clock buffer of its own beside its clock pin, fed from the tree net
that brings it closest to a lead of 0.1 ns over the registers' mean. rxbf's
macros are fed by the rule of section 16.4 and held to the lead bounds of
section 16.2. The targets of the tree are given in the following table.

=========================================  ==============================================
Item                                       Target
=========================================  ==============================================
Insertion delay                            At most 3.0 ns at every corner
Skew over all sinks, macro pins included   At most 0.6 ns at every corner
Early clock at the macros                  In rxbf8 at most 0.2 ns at the slow corner,
                                           for hold, and in rxbf as section 16.2 gives
Clock slew at the typical corner           Below 150 ps
Clock gate load                            At most six flops, or a buffer after the gate
=========================================  ==============================================

In rxbf8 a macro's early clock is its lead over the mean arrival of the
registers that launch its address, data, mask and enables or capture its read
data. The targets hold for every sink of ``clk`` and ``ring_clk`` at every
corner, in both modes, on the parasitics of each corner (maximum RC at slow,
minimum RC at fast).

The clock gate exists only as sg13g2_slgcp_1, which drives eight scan-flop
clock pins and 80 um of wire at 152 ps, so a gate with more than six loads gets
an sg13g2_buf_4 after it. ``ring_clk`` has a small tree of its own at the east
end of the control band. Run R17 measured 0.299 ns of spread over every sink
and the macros 0.05 to 0.17 ns early at the slow corner, and run R11 measured
2.13 ns of insertion delay.

9.2  Resets
===========

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through a
two-flop synchronizer (``rxbf_reset_sync``) in their own domain. In
``scan_mode`` the synchronizer is bypassed and the pin drives the reset. The
reset nets of the top level are given in the following table.

================  ===========================  ===================================
Net               Made by                      Used by
================  ===========================  ===================================
``core_rst_n``    ``rxbf_reset_sync``,         CONTROL, shadow registers,
                  asynchronous assertion       counters, ``beam_*`` registers,
                                               the ring side's indicator of a
                                               core reset
``core_srst_n``   ``rxbf_reset_sync_full``,    Every register that reaches a
                  synchronous assertion and    table or window macro's address,
                  release                      data or enable pins, the logic
                                               feeding them, and the core side
                                               of the crossing, as a synchronous
                                               reset
``ring_rst_n_s``  ``rxbf_reset_sync`` on       Ring node, forward FIFO, ring side
                  ``ring_clk``                 of the crossing, the core side's
                                               indicator of a ring reset
================  ===========================  ===================================

Each reset must be held for at least 500 ns with both clocks running
(Interface, section 8). The longest thing a reset must reach while still
asserted is the other domain's indicator (section 9.3). A core reset clears the
ring side's first two indicator flops at once, and the two further flops carry
it to the ring node within two ``ring_clk`` edges, which the node acts on at the
third, at most 300 ns after assertion. The table port needs three ``clk`` edges
to enter its synchronous reset. 500 ns is five ``ring_clk`` periods and 68
``clk`` periods, which covers both with two ring periods to spare.

After a core reset, ``core_rst_n`` rises two ``clk`` edges after ``rst_n``, and
the ring side's indicator clears four ``ring_clk`` edges after that. Requests
other than to CONFIG are therefore answered with status 01 until about five
``ring_clk`` cycles after ``rst_n`` rises, within the 16 that the interface
allows. The core side accepts requests within a few ``clk`` cycles of its
release, long before. After a ring reset, the core side's indicator clears four
``clk`` edges after ``ring_rst_n_s`` rises, and the node can take its first
request only after a whole frame has arrived.

9.3  Crossing
=============

Register and table accesses cross from ``ring_clk`` to ``clk`` in
``rxbf_ring_cdc`` as a held request with a request toggle, and come back as a
held reply with an acknowledge toggle. The held request and reply registers have
no reset. Each receiving side compares the last flop of the toggle's chain with
a reference flop, which copies it at every edge, and a difference is a new
request or reply. The core accepts a request only while its indicator of a ring
reset is clear. The ring node takes a reply only while it waits for one, and an
indicator of a core reset takes precedence there. The four chains are given in
the following table.

==================  ================  ================  =========================================
Chain               Into              Flops             Reset
==================  ================  ================  =========================================
Request toggle      ``clk``           Two-flop          None
                                      synchronizer and
                                      two more
Acknowledge toggle  ``ring_clk``      Two-flop          None
                                      synchronizer and
                                      two more
Ring ready          ``clk``           Two-flop          Synchronizer cleared asynchronously by
                                      synchronizer      ``ring_rst_n_s``, the two further flops
                                      with input 1,     cleared synchronously by
                                      and two more      ``core_srst_n``
Core ready          ``ring_clk``      Two-flop          Synchronizer cleared asynchronously by
                                      synchronizer      ``core_rst_n``, the two further flops
                                      with input 1,     without reset
                                      and two more
==================  ================  ================  =========================================

The indicator of the other side's reset is set while the last flop of its ready
chain is 0. The other side's reset clears the first two flops at once, so the
indicator reaches the logic within two edges. A toggle changed by the same reset
needs four edges, so it cannot overtake the indicator. While its indicator is
set, a side copies the synchronized toggle into its reference and does not act
on it. The ring node then answers new requests with status 01 and ends a
pending one with status 01.

A side's own reset clears its toggle and its reference but leaves the toggle
chain from the other side full, because that chain has no reset. The reference
copies the chain at the first edge after release. On the core side the own
reset also clears the ready chain's two further flops, which hold the indicator
set for two cycles after release, so the reference has copied the toggle before
a request can be accepted. On the ring side the node needs eight cycles after
release to receive a request frame, and its reference has copied the
acknowledge toggle long before. A request pending at a ring reset is dropped.

A request takes about 8 ``ring_clk`` cycles from its last byte to the response.
Raising the toggle takes one or two ``ring_clk`` cycles, the crossing four
``clk`` cycles, the table slot and read up to seven ``clk`` cycles, and the way
back four ``ring_clk`` edges.

9.4  Scan
=========

Scan is full scan with clock gating. The clock gates are sg13g2_slgcp_1 behind
``rxbf_clock_gate`` with the test enable on ``scan_en``, so every flop is
clocked during shift. The gates sit on register banks with a common enable:
packing registers, cache words, delay and weight states, and the lane pipeline.
The chains are given in the following table, with their lengths in the
layouts of release 3.0 (runs R62 and R63), spare flops included (section
12.5). Releases 1.2 to 2.0 had 2,017 to 2,018 flops in each ``clk`` chain of
rxbf and 2,267 to 2,268 in rxbf8's.

======  ============  ===============================================  ==========  ==========
Chain   Clock         Flops                                            rxbf        rxbf8
======  ============  ===============================================  ==========  ==========
0 to 7  ``clk``       The core flops, by stripes from west to east     2027, 2028  2287, 2288
8       ``ring_clk``  Ring node, forward FIFO, ring side of crossing   254         254
======  ============  ===============================================  ==========  ==========

Chains stay inside one clock domain, because the approved list has no latch for
a lockup. No chain ends on the first stage of a synchronizer. The flops are
swapped for scan flops after the floorplan and stitched by location after the
first global placement. The core flops are split into eight stripes of equal
count from west to east, and each chain runs north along the west half of its
stripe and back south along the east half, so that it starts and ends at its
pins on the south edge. Both clocks shift at 25 MHz.

Every chain ends on a flop without reset. The stitching therefore drives each
``scan_out[k]`` through an sg13g2_and2_1 of the chain's last flop and
``scan_mode``, in place of the RTL's tie to 0, so that ``scan_out`` is 0 outside
scan mode. The eight core gates share one sg13g2_buf_2 on ``scan_mode``, and
the gates and buffer are kept through repair.

The modes are given in the following table.

======  =============  ===========  ================================================
Mode    ``scan_mode``  ``scan_en``  Timing
======  =============  ===========  ================================================
func    0, case        0, case      Port budgets of the limits apply
shift   1, case        input        Both clocks 40 ns, scan ports 8 ns, others 16 ns
======  =============  ===========  ================================================

In shift the functional ports are constrained at 40% of the period, 16 ns,
since the functional budgets of the limits hold in func only. ``scan_en`` is
timed as an input and gets a buffer tree of its own.

-------------------------------------------------------------------------------
10  Floorplan
-------------------------------------------------------------------------------

10.1  Outline
=============

The outline is a rectangle 1.4 times taller than wide, sized so that the
synthesized standard-cell area plus the ten macros fill 52% of it, and rounded
to the 0.48 um site and the 3.78 um row. The floorplan script computes it from
the netlist that it reads. The plan's first estimate of 0.85 mm2 of cells gave
a core of about 1,463 by 2,048 um. The figures of the first four-lane run (R11,
1.07 mm2 of cells) are derived in the following table, with
10 x 596.48 x 118.78 um = 0.708 mm2 of macros.

===================  ===========================================  ===============
Item                 Derivation                                   R11
===================  ===========================================  ===============
Core area            (1.07 + 0.708) / 0.52                        3.42 mm2
Core width           square root of (3.42 / 1.4), in sites        1,562.9 um
Core height          1.4 x width, in rows                         2,188.6 um,
                                                                  579 rows
Macro column         two end macros of 32 rows, four back-to-     320 rows
                     back pairs of 64 rows
Back-to-back gap     64 rows less two macros                      4.36 um
Band height          (579 - 320) / 5, in whole rows               51 rows,
                                                                  192.8 um
East region width    1,562.9 - 60 - 596.48                        906.4 um
===================  ===========================================  ===============

The RTL was frozen at commit f1f901f. Its synthesis gives 45,600 cells and
1,777,786 um2 of cells and macros, which fill 52.0% of a core of 3,256 sites
by 579 rows, that is 1,562.88 by 2,188.62 um (3.421 mm2). The die adds a
margin of 10.08 um in x and 11.34 um in y on each side, for 1,583.04 by
2,211.30 um (3.501 mm2). rxbf's outline is now fixed in the flow's settings,
and the derivation above holds for it with the R11 figures unchanged.

The band height must be at least 120 um, and the floorplan script stops below
that. With the row rounding above, 120 um bands hold while the synthesized cell
area is at least about 0.52 mm2, and bands of 150 um, the plan's aim, down to
about 0.73 mm2. If the frozen outline gives less than 120 um, the floorplan is
redesigned and reviewed before layout goes on.

10.2  Macros and bands
======================

The ten macros stand in one column against the west strip. Each blocks Metal1
to Metal4 and has its pins on its lower edge. They are paired so that the pin
edges of a pair face a band of logic between them: the lower macro is mirrored
(MX) and the upper one is unrotated (R0). A pair with its band is
2 x 118.78 + 192.8 = 430.4 um high at R11. From south to north the column holds
the pairs and bands in the following table.

=====  ==========  ==============  =================
Pair   Band        Lower (MX)      Upper (R0)
=====  ==========  ==============  =================
0      Cluster 0   Window 0        Window 1
1      Cluster 1   Window 2        Window 3
2      Control     Profile table   Apodization table
3      Cluster 2   Window 4        Window 5
4      Cluster 3   Window 6        Window 7
=====  ==========  ==============  =================

The control band lies at mid-height. Capture and the window logic sit in the
cluster bands. Soft keep-outs hold the placer 40 um off each macro's pin edge
and 10 um off its ends. Vertical signals cross the macro column only in the west
strip and the east region, because Metal5, the only free layer over a macro,
runs horizontally. The placement guides are given in the following table.

=======================  =================================================  ==============
Cells                    Region                                             Kept
=======================  =================================================  ==============
Sample registers (385)   West strip, 50 um wide up to the macros' end       Throughout
                         keep-out, closed to other cells
Reduction switch         350 um wide against the east edge, ending at       Throughout
                         mid-height, sized for 40% density
Lane and its states      East region of its cluster's zone, bounded         First global
                         halfway to the next band                           placement
Ring node and registers  350 um wide against the east edge, from            First global
                         mid-height to the top of the control zone          placement
``line_start`` register  Top row under its pin, fixed                       Throughout
=======================  =================================================  ==============

The lane and ring guides are removed after the first global placement, which is
then repeated incrementally, because kept regions act as fences for every other
cell. With these guides (run R16) 73 to 96% of each lane's delay and weight
states stayed in its zone.

The west strip is 60 um wide and 2,188.6 um high at R11. Its 385 sample
registers take about 26,500 um2 of scan flops in 131,000 um2, which leaves most
of its area and tracks to the sample bus.

10.3  Pins
==========

The pins are grouped by interface on the edges given in the following table,
with the pitches of R11.

======  =====  =======================================================  ========
Edge    Pins   Ports                                                    Pitch
======  =====  =======================================================  ========
West    385    ``smp_data`` in channel order from the south,            5.7 um
               ``smp_valid`` at mid-height, over the core height
East    60     ``clk``, ``rst_n`` at mid-height, ``beam_*`` (38)        4 um
               below, ring ports (18), ``ring_clk``, ``ring_rst_n``
               above
North   1      ``line_start``, above the middle of the east region      none
South   20     ``scan_in[k]`` and ``scan_out[k]`` side by side in       6 um
               each chain's eighth of the edge, chain 8 near the
               east end, ``scan_en`` and ``scan_mode`` in the middle
======  =====  =======================================================  ========

The side pins are on Metal3 and the end pins on Metal4. The sample pins are
spread evenly over the core height, so each cluster's 96 bits enter near its
band. ``clk`` and ``rst_n`` stand 12 um apart, and the beam and ring groups
start 12 and 24 um from mid-height, all within the control pair. The
``line_start`` register stands at the north edge, and its delay is part of the
fixed 16 cycles of T(n).

10.4  Floorplan of rxbf8
========================

rxbf8's outline follows rxbf's rule and margins. At 52% fill and an aspect of
1.4, its synthesized cells and the ten macros (1,978,035 um2) need a core of
3,434.08 sites by 610.50 rows. The core is rounded up to whole sites and rows,
so that the fill stays at or below 52%. The derivation is given in the
following table.

=================  ==========================================  ====================
Item               Derivation                                  rxbf8
=================  ==========================================  ====================
Core area          1.978 / 0.52                                3.804 mm2
Core width         square root of (3.804 / 1.4), rounded up    3,435 sites,
                   from 3,434.08 sites                         1,648.80 um
Core height        1.4 x width, rounded up from 610.50 rows    611 rows,
                                                               2,309.58 um
Fill, aspect       1.978 / 3.808 mm2, 2,309.58 / 1,648.80       51.94%, 1.401
Die                core plus 10.08 um at the sides and         1,668.96 by
                   11.34 um at top and bottom                  2,332.26 um,
                                                               3,892,449 um2
Macro column       as in rxbf                                  320 rows
Band height        (611 - 320) / 5, in whole rows              58 rows, 219.24 um
Back-to-back gap   64 rows less two macros                     4.36 um
East region width  1,648.80 - 60 - 596.48                      992.3 um
=================  ==========================================  ====================

The outline is fixed in rxbf8's flow settings, and the limits hold the die at
most 3,892,500 um2. The column holds rxbf's pairs and bands (section 10.2) at
the heights given in the following table, in um from the lower edge of the
die.

=========  ==========  ==========  ==============  ==============
Band       Lower edge  Upper edge  Lower half      Upper half
=========  ==========  ==========  ==============  ==============
Cluster 0  132.30      351.54      Lane 0          Lane 1
Cluster 1  593.46      812.70      Lane 2          Lane 3
Control    1,054.62    1,273.86
Cluster 2  1,515.80    1,735.02    Lane 4          Lane 5
Cluster 3  1,976.94    2,196.18    Lane 6          Lane 7
=========  ==========  ==========  ==============  ==============

Each cluster band carries two lanes. The cluster's zone in the east region,
bounded halfway to the next band as in rxbf, is split into two equal halves,
which meet within 2 um of the band's centre line. Lane 2k takes the lower half, next to window
2k, and lane 2k+1 the upper half, next to window 2k+1, so the read bus of
window 2k+j runs straight east to lane 2k+j. As in rxbf, the lane and ring
zones guide only the first global placement and are then removed, and the
reduction switch is held to the east edge at mid-height throughout. Every
guide pattern takes the top's instance prefix (``u_rxbf.``), and the flow
stops when a pattern matches no cell. ``make lane-zones`` reports the share of
each lane's cells in its half after the final placement (Design Review, E1).

The pins keep rxbf's edges, layers and order (section 10.3). Over the longer
west edge the sample pitch grows to 6.0 um, and the east groups keep their
offsets from mid-height. The Arandal-RXBF Integration Notes, section 2, give
the positions.

-------------------------------------------------------------------------------
11  Power grid
-------------------------------------------------------------------------------

Signals use Metal1 to Metal5, and the grid uses Metal1 rails, Metal5 and
TopMetal1. The standard-cell rails (0.44 um on Metal1) connect through via
stacks to vertical TopMetal1 straps, 2.2 um wide at a 50.4 um pitch and centred
in the core, so that the rail ends at either edge are equally near a strap.
Over each macro, horizontal Metal5 straps, 2.0 um wide at a 20 um pitch, cross
its VDD!, VDDARRAY! and VSS! pins on Metal4 and connect them to the TopMetal1
straps. Elsewhere Metal5 is left to signals. VDDARRAY! shares the core supply.
The block's supply pins are the TopMetal1 straps. Nothing is drawn on TopMetal2,
which belongs to the chip, so its rule for wide parallel lines does not arise
inside the block, and a project script checks that the GDS holds no TopMetal2
shape.

The static drop is limited to 2% of the supply on each rail, 24 mV at the
nominal 1.2 V. At this single level the whole budget is the block's. Drops at
the chip and block levels add, so a chip integrator must share the 2% between
the chip grid and the block, and the block's measured drop tells how much is
left for the chip. Run R17 read 0.23% on VDD and 0.31% on VSS, from the flow's
own analysis at the typical corner with default activity. The sign-off run
gives the figure that counts.

-------------------------------------------------------------------------------
12  Spare cells
-------------------------------------------------------------------------------

Release 1.2 lays rxbf and rxbf8 out again from the same netlists, outlines,
floorplans, clocks and chains, with groups of spare cells spread over the
logic, so that a fix after the base masks can be made in metal alone. The
spares take no part in the function until a fix uses them.

12.1  Group
===========

A group contains two reset scan flops, sixteen gates, one antenna diode and the
tie cells that hold their inputs low. Its cells are given in the following
table. Every instance stands at the top level of the block, in rxbf8 as well,
and NNN is the group number in three digits from 000.

================  =====  ==========  ===========================================
Cell              Count  Width (um)  Instances
================  =====  ==========  ===========================================
sg13g2_sdfrbp_1   2      18.24       ``spare_gNNN_flop0``, ``spare_gNNN_flop1``
sg13g2_nand2_1    4      1.92        ``spare_gNNN_nand2_0`` to ``nand2_3``
sg13g2_nor2_1     4      1.92        ``spare_gNNN_nor2_0`` to ``nor2_3``
sg13g2_inv_2      2      1.92        ``spare_gNNN_inv_0``, ``spare_gNNN_inv_1``
sg13g2_buf_2      2      2.40        ``spare_gNNN_buf_0``, ``spare_gNNN_buf_1``
sg13g2_mux2_1     1      4.80        ``spare_gNNN_mux2_0``
sg13g2_a21oi_1    1      2.40        ``spare_gNNN_a21oi_0``
sg13g2_o21ai_1    1      2.40        ``spare_gNNN_o21ai_0``
sg13g2_xor2_1     1      3.84        ``spare_gNNN_xor2_0``
sg13g2_antennanp  1      1.44        ``spare_gNNN_diode``
sg13g2_tielo      5      1.92        ``spare_gNNN_tie0`` to ``tie4``
================  =====  ==========  ===========================================

Every input of a gate, the diode's pin and the D pin of each flop are tied low.
That is 34 pins, and at the Liberty fanout limit of 8 they need five tie
cells, which drive the nets ``spare_gNNN_low0`` to ``low4`` and reach no cell
outside their group. Gate outputs have no net, and the flops' Q_N pins are
open. The cells are 84.96 um wide in all, so a group takes 321 um2 at the
row height of 3.78 um. It is placed in three rows about its grid point: the
flops in the row below, the gates in the point's own row, and the ties and
the diode in the row above. The group is then 37.44 um wide, the length of
its gates, and 11.34 um high.

12.2  Grid and count
====================

One group stands on each point of a grid of about 120 um over every placeable
logic area. Each kind of area has its own grid, so that no cell is left out
of reach at the macro column's edges:

* The west strip takes one column at its centre.
* The east region takes columns from half a pitch inside its west edge, the
  east end keep-out of the macros, to half a pitch inside the east edge of
  the core. The reduction switch's region lies inside it.
* The strip and the east region share rows from half a pitch above the south
  edge of the core to half a pitch below its north edge.
* Each cluster and control band takes the columns from half a pitch inside
  the west end of the macros to half a pitch inside their east end, on two
  rows. Each row lies just clear of the mouth keep-out of one macro of the
  pair (section 10.2), so that all three rows of a group clear it. A single
  row at the band's centre would leave the cells at the band's edges out of
  reach, and a group in a mouth would take the tracks on which the macro's
  pins fan out.

Each span holds the whole number of pitches nearest to its length divided by
120 um, and the points divide it evenly. A point inside a macro or a hard
placement blockage is dropped, and a point that falls in a mouth keep-out
moves out of it towards the band's centre. On both outlines no point is
dropped or moved. A group whose point lies in a region kept through the flow
(the west strip of sample registers or the reduction switch) joins that
region before legalization, so that it is not pushed out of the region.

The group count of each design is a design setting, and the flow stops when
its grid gives a different count. A change of outline or floorplan therefore
cannot change the spares unnoticed. The counts and areas of the layouts of
release 1.2 (runs R34 and R35) are given in the following table. The outline does not
change, so the spares raise the fill of the core above the starting 52%.

==============================================  ==========  ==========
Item                                            rxbf        rxbf8
==============================================  ==========  ==========
Groups: west strip, east region, bands          18, 126,    19, 152,
                                                50          50
Groups in all                                   194         221
Spare cells                                     4,656       5,304
Spare cell area (um2)                           62,303      70,974
Share of the final standard-cell area           4.0%        3.9%
Starting fill, synthesized cells and macros     52.0%       51.9%
Starting fill with the spares                   53.8%       53.8%
==============================================  ==========  ==========

12.3  Reach
===========

After legalization no logic cell may lie more than 100 um from the centre of a
group. The distance is measured in a straight line from the cell's centre to
the centre of the box around the group's cells. Logic cells are the placed
standard cells other than the spares and the fill, decap, tap and antenna
cells. On a grid of 129.4 by 121.7 um, the widest pitch of either outline, no
place is farther than 88.8 um from a point, half the diagonal of a pitch, and
the limit leaves the rest for legalization.

12.4  Placement
===============

The groups are inserted after the first global placement, once the lane and
ring guides are removed (section 10.2). Every cell is then legalized, and the
spares are fixed where they land, before the incremental global placement and
the scan stitching. Every later stage, the clock tree, repair and routing
included, therefore works around them. The gates, the diode and the ties carry
``dont_touch``, so that repair neither resizes nor buffers them. The flops are
fixed but carry no ``dont_touch``, which would stop the tree builder at their
clock pins.

12.5  Spare flops
=================

The spare flops are connected as given in the following table. The ring group
is the one group whose grid point lies nearest the mean position of the ring
node's cells after the first global placement.

=========  ======================================  ============================
Pin        Flops of the other groups               Flops of the ring group
=========  ======================================  ============================
CLK        The area's branch gate on ``clk``       The ring branch gate on ``ring_clk``
RESET_B    ``core_rst_n``                          ``ring_rst_n_s``
SCE        ``scan_en``                             ``scan_en``
SCD, Q     A chain of 0 to 7, by location          Chain 8
D          Tie low                                 Tie low
=========  ======================================  ============================

Release 2.0 puts the spare flops of each area behind a branch gate whose
enable is tied low (section 15.3). Before it they took an ungated leaf of the
tree. The reset nets are those of section 9.2, taken after the scan-mode
multiplexer of each synchronizer. The stitching takes the spare flops with
every other scan flop of their clock, so the chains stay balanced, and puts
them at the end of each chain. In capture each spare flop loads 0. The spare
flops count in the clock tree's targets (section 9.1) in shift, and in the
chain lengths of section 9.4.

12.6  Use in a metal-only fix
=============================

A fix uses the spares by rewiring only. A gate is used by moving the inputs
that the fix needs from the tie onto the fix's nets and connecting its output.
Its other inputs stay on the tie. A flop is used by moving D from the tie to
the fix's logic and connecting Q to the fix's loads. Its clock, reset, scan
enable and chain link stay, so the fix adds no clock sink, chain link or reset
tap. The diode can be connected to a net of the fix that breaks an antenna
rule. No cell is added, resized, buffered or moved, and no legalization runs,
so every cell keeps its master and its place. The ECO's sign-off keeps
``base_layers`` in its frozen check with no exception, for the spares or any
other cell, because a used spare keeps its cell and place.

The finished layout writes a spare map with the place, group and clock of
every spare cell, for the ECO's scripts (Integration Notes, section 11). The
project's spare check holds the final database to the rules of this section:
the group count of the design setting with every group complete, the reach,
the ties and open outputs, ``dont_touch`` and fixed placement, and the clock,
reset, scan enable and chain of every spare flop. Its report gives the
farthest logic cell and the clock of the spare flops.

-------------------------------------------------------------------------------
13  Timing budgets
-------------------------------------------------------------------------------

The main budgets follow from the clock, the macros and the port budgets of the
limits. They are recomputed at the slow corner in the following table, with the
setup uncertainty of 0.22 ns, the scan flop's setup of about 0.31 ns and its
clock-to-output of about 0.45 ns.

======================================  ===============================================  ==========
Path                                    Derivation                                       Left
======================================  ===============================================  ==========
Window or table read into its register  7.35 - 5.34 x 1.05 (access, 5% derate)           1.2 ns
                                        - 0.22 - 0.31
Sample input to the input register      7.35 - 2.9 - 0.22 - 0.31                         3.9 ns
``line_start`` to its register          7.35 - 3.7 - 0.22 - 0.31                         3.1 ns
Output register to ``beam_*``           7.35 - 3.3 - 0.22 - 0.45                         3.4 ns
Ring ports (func)                       100 - 45 - 0.22 - 0.31                           54 ns
Register to register                    7.35 - 0.22 - 0.31 - 0.45                        6.4 ns
Scan ports (shift)                      40 - 8 - 0.22 - 0.31                             31 ns
======================================  ===============================================  ==========

The macro's access time is 5.26 to 5.34 ns over loads of 1 to 34 fF in the slow
Liberty view, which is 5.5 to 5.6 ns with the 5% derate. The read margin is for
the wire from the macro pins to the data register and for clock OCV, so that
register stands at the pins. The register-to-register margin is about 20 to 25
gate levels, so multipliers and long adders take two stages.

Hold is checked against a minimum input delay of 0 from the mean clock arrival,
and hold buffers must stay at or below 8% of the standard-cell area, since the
approved list has no delay cell. The largest item is the macros' inputs. A_DIN
needs 1.07 ns of hold at the slow corner and 0.42 ns at the fast one, so a
write-data register at the pin would need about 0.9 ns of buffers on each of 480
data pins, about 5% of the cell area. The write data therefore reaches A_DIN
through the write-buffer select logic, and the macros take up to 0.2 ns of early
clock. The sample inputs take about 1.3%. Scan adds about 16 um2 to each flop
(sg13g2_dfrbp_1 at 52.6 um2, sg13g2_sdfrbp_1 at 68.9 um2), and the tree and
repairs add about 15%, which the 52% starting utilization allows for. These
figures are estimates made before layout. Run R17 measured 3.96% of hold
buffers after routing, and the routed runs keep the measured figures.

-------------------------------------------------------------------------------
14  Metal-only change of release 1.3
-------------------------------------------------------------------------------

Release 1.3 gives STATUS bit 1 the error flag of the Interface (section 7.2)
in place of the table's busy signal, which always read 0. It is the first
change of the RTL after its freeze, and its reason is the change request for
that flag: software polls both error counters in one read. The change is made
in rxbf and rxbf8 on the masks of release 1.2 by rewiring spare cells only.
The changed RTL is the reference. It is synthesized for equivalence and the
testbench and is never laid out.

14.1  Reference
===============

The registers unit gains one register beside the counters, on ``clk`` and
the core reset. Its next state is

  error_next = not clear and (error or valid increment or position increment /= 0)

where clear is the counter clear of CONTROL bit 1. The STATUS read multiplexer
takes the register in place of the busy signal, which stays a port of the
unit and is read no more. Both designs take the change, since they share the
RTL.

14.2  Base
==========

The change starts from each design's routed database of release 1.2. That
database is rebuilt from files that the change does not touch: the design's
RTL list with the registers unit of release 1.2, which is kept apart from the
design's RTL. The build holds the base to release 1.2 by the SHA-256 sums of
its synthesized netlist and its final DEF, taken from a clean build of commit
3ac82c1, and stops on a difference. The GDS holds its write time and is
compared layer by layer instead. The base check refuses a DEF with one cell
moved by 0.48 um.

14.3  Patch
===========

A committed list for each design gives every rewired pin as instance, pin,
net before and net after, and the patch stage applies exactly that list. No
cell is added, removed, resized or moved, no legalization or repair runs, and
the used spares keep their names. The stage lifts ``dont_touch`` on the used
cells and the tie nets that it edits, rewires them and sets it again. The
groups were chosen near the registers unit among those whose flops are on
``clk`` with the core reset, so never the ring group, and whose gates leave
no other spare input without its tie when their ties are cut.

The mapping of each design is given in the following table. At four lanes the
position increment never exceeds four, so its bit 3 never rises and rxbf
takes four increment bits. rxbf8 takes five.

=======================  ==========================================  ==========================================
Net                      rxbf (group 77)                             rxbf8 (groups 95 and 96)
=======================  ==========================================  ==========================================
``error_none_a``         NOR2 of the valid increment and position    Same
                         bit 0 (``nor2_0``)
``error_none_b``         NOR2 of position bits 1 and 2 (``nor2_1``)  Same
``error_increment``      NAND2 of the two (``nand2_0``)              Same (``nand2_3``)
``error_hold_n``         NOR2 of the flag and ``error_increment``    Same
                         (``nor2_2``)
``error_position3_n``    --                                          Inverse of position bit 3 (group 96
                                                                     ``inv_0``)
``error_next``           NOR2 of the clear and ``error_hold_n``      A21OI of ``error_hold_n`` and
                         (``nor2_3``)                                ``error_position3_n``, with the clear
                                                                     (``a21oi_0``)
Flag                     ``flop0``, D from ``error_next``            ``flop0``, D from ``error_next``
Read multiplexer         ``_035466_`` B1 from the busy signal to     ``_043678_`` B1 likewise
                         the flag's Q
=======================  ==========================================  ==========================================

In rxbf8, bit 3 runs on Metal5 past group 95 and comes down only at its
loads, so it is taken there by an inverter of group 96, east of the loads. The
flag's clock, reset, scan enable and chain link are those of the spare flop,
so the chains and the tree do not change. rxbf uses 6 of its 4,656 spare cells and rxbf8 7 of its 5,304, and
every other spare keeps its ties and open outputs.

14.4  Masks
===========

Every base shape of every net stays on Via3 and the layers above it. A
removed connection is cut beside its pin: the Via1 or Metal1 on the pin is
removed, Metal1 and Metal2 wire on or over the pin is clipped back by 0.3 and
0.36 um, and wire on Metal1 to Metal3 with Via1 and Via2 that led only to the
removed pin comes off, leaf by leaf, so that none is left open or under its
minimum area. A leaf that holds a Via3 stays. A new connection is a new branch
on Metal1 to Metal3 with Via1 and Via2, from the new pin to its net's own
wiring or a pin on it. The branches are routed in a session that holds every
other wire as fixed metal, and are spliced into the patched database. Nets
whose base wire reaches above Metal3 are branched first, with the upper
layers in the router's session and the nets held to the branch layers, and
the rest after them with the router held to Metal3.

The stage's own check compares the patched DEF with the base: everything
outside the nets is equal, every net outside the list is unchanged, and the
touched nets differ only on Metal1 to Metal3, Via1 and Via2. The hand-off
lists the changed masks from a layer-by-layer comparison of the two GDS files.

14.5  Timing of the new paths
=============================

The new paths start at the registered increments and the counter clear and
end at the flag, and start at the flag and pass the read multiplexer to the
reply register. Their worst slacks over both modes are given in the following
table (make patch-paths on the layouts of runs R40 and R41). No hold buffer
was needed.

=========  ======================  ======================  ======================  ======================
Corner     rxbf into the flag      rxbf flag to read data  rxbf8 into the flag     rxbf8 flag to read data
           setup / hold (ns)       setup / hold (ns)       setup / hold (ns)       setup / hold (ns)
=========  ======================  ======================  ======================  ======================
slow       +3.797 / +0.749         +4.891 / +1.408         +3.245 / +0.963         +4.836 / +1.573
typical    +5.104 / +0.439         +5.789 / +0.835         +4.820 / +0.558         +5.732 / +0.933
fast       +5.830 / +0.262         +6.290 / +0.510         +5.680 / +0.331         +6.247 / +0.568
=========  ======================  ======================  ======================  ======================

14.6  Sign-off
==============

Each configuration holds the final layout to its base with the frozen check:
ports, clock tree, placement, base layers, pins, pin order and outline, and
every shape on Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1, with no
exception. Equivalence compares the patched netlist with the synthesis of the
changed RTL, and the RTL check with the changed RTL. Every other target is as
for release 1.2.

-------------------------------------------------------------------------------
15  Power recovery of release 2.0
-------------------------------------------------------------------------------

Release 2.0 lowers the block's operating power by stopping the clock of
registers that hold their value between loads. The function at the ports is
unchanged in every cycle, and every target of the earlier releases holds.
It is a new mask set for rxbf and rxbf8, built from the RTL up. The RTL
changes add clock gates and their enables only, and no multicycle or false
path comes with them.

15.1  Operating power
=====================

The operating power is the sign-off's power figure at the typical corner in
``func``, on the testbench's workload run, counted from the run's
``workload_from_ns`` figure to its ``workload_to_ns`` figure. That window
holds the beamforming lines alone (133 us of the run's 476 us). The table
loads over the ring before it are left out. The static drop is checked at
that power. Releases 1.0 to 1.3 gave the average over the whole run, which
is still measured for comparison and is given beside the operating power.
The goals are given in the following table.

======  ==================================  =====================  ============
Design  Release 1.3, operating / whole run  Goal, operating power  Reduction
======  ==================================  =====================  ============
rxbf    101.4 / 54.1 mW                     at most 93.0 mW        8%
rxbf8   132.2 / 66.3 mW                     at most 124.0 mW       6%
======  ==================================  =====================  ============

15.2  Gated register groups
===========================

Each new gate is an ``sg13g2_slgcp_1`` with its test enable on ``scan_en``,
like the gates of the earlier releases, so every register behind it shifts in
scan. A gate's enable is the OR of every condition that changes a register
behind it: its load, a fill, a synchronous clear, the core reset's clear and
the return to an idle value. Pulses, handshake toggles and their references,
synchronizers, shift registers and control flops that fall back to 0 after
one cycle stay on the free clock, and so do the 38 output flops of
``beam_*``, ``smp_valid_q`` and ``line_start_q``. None of the gated registers
has an asynchronous reset. The groups are given in the following table, with
paths of rxbf (rxbf8 adds the prefix ``u_rxbf.``). The reason for each is
its share of the release 1.3 power by unit (run record of the power
recovery, section 1).

============================================  ==================================  ============  ==========================================  ======================================
Gate                                          Registers                           Flops         Enable (terms ORed)                         Held while stopped
============================================  ==================================  ============  ==========================================  ======================================
``u_input.u_data_gate``                       ``smp_data_q``                      384           ``smp_valid`` pin                           Last valid sample, which capture reads
                                                                                                                                            only while ``smp_valid_q`` is set
``u_reduce.u_cluster_gate``                   ``cluster_sum``                     140           Sum token                                   Cluster sums of the last output
``u_reduce.u_total_gate``                     ``total``                           38            Total token, the sum token one cycle later  Total of the last output
``u_port_gate`` of each window (8)            ``port_enable``, ``port_write``,    12 each       Core reset, read request, write wanted,     Port enable 0 (macro idle), address
                                              ``port_address``, ``write_select``                ``port_enable`` (the return to idle)        and select as last loaded
``u_read_gate`` of each window (8)            ``read_data``                       48 each       Macro read in the cycle before              Last word read
``u_flag_gate`` of each lane, delay states    Valid flags and segment count of    40 (rxbf),    Core reset, line start, a fill of the       Flags and segment counts
                                              the lane's channels                 20 (rxbf8)    lane, a committed segment change in the
                                                                                                lane
``u_flag_gate`` of each lane, weight states   Valid flags and zone of the lane's  40 (rxbf),    Core reset, line start, a fill of the       Flags and zones
                                              channels                            20 (rxbf8)    lane, a committed zone change in the lane
``u_address_gate`` of each table port (2)     ``sram_address``, ``port_live``,    14 each       Core reset, a ring take, a grant (the used  Last used slot's fields, unread while
                                              ``port_channel``                                  slots)                                      the macro enable is 0
``u_read_gate`` of each table port (2)        ``read_data``                       48 each       A fetch or a ring access at the macro (the  Last entry read
                                                                                                access stage, two cycles after the slot)
``u_busy_gate`` of each table port (2)        ``busy``                            32 each       Core reset, line start, a fetch request of  In-flight mask, 0 once every fetch has
                                                                                                the table, a fill                           returned
``u_tables.u_request_gate``                   Ring request's table, write flag    10            Core reset, acceptance of a ring request    Last accepted request
                                              and index
``u_tables.u_wdata_gate``                     ``pending_wdata``                   48            Acceptance of a ring request                Last write data
``u_ring.u_cdc.u_captured_gate``              ``captured_write``,                 44            Acceptance of the synchronized request      Last accepted request
                                              ``captured_addr``,
                                              ``captured_data``
``u_ring.u_cdc.u_reply_gate``                 ``reply_hold``                      32            Access done                                 Last reply
``u_line_seq.u_parameter_gate``               Line length, offset and output      23            Line start                                  The active line's parameters
                                              shift
``u_line_seq.u_wait_gate``                    ``wait_count``                      10            Line start, latency wait                    Count left when the wait ended
``u_line_seq.u_depth_gate``                   ``out_depth``                       13            Core reset, line start, an output due       Depth of the line's next output
============================================  ==================================  ============  ==========================================  ======================================

rxbf gains 40 gates and rxbf8 48, and 1,730 flops move behind a gate in
both: 14,422 of rxbf's 16,009 synthesized registers and 15,930 of rxbf8's
17,955 stand behind a gate, against 12,692 and 14,200 in release 1.3. The
table ports' macro enable, write flag and fetch flag fall back to 0 after one
slot and stay free. The read register of a table port loads in the access
stage, so a gate on the used slot would return the previous entry.

Three groups differ from the plan. The total's enable is the line
sequencer's token one stage after the sum token, taken from its token chain,
so no flop is added. The delay and weight states share one gate a lane,
since a channel has only five flag flops, and their enable takes a committed
change rather than every step. The table ports' busy masks, 32 flops a port
that change only on a fetch, a fill, a line start or a reset, are gated
too. The lane pipeline, the lane outputs of the delay and weight states and
the delay write-back registers load in every step of a line and stay free.
The lane's cached words (384 flops), the arbiters' last-grant registers and
the registers unit were not gated in this release.

The registers unit's table-busy input, unread since release 1.3, is removed
with the wires that brought it from the tables.

15.3  Spare flop branches
=========================

The spare flops of each logic area stand on one gated branch of their own.
The areas are the west strip, the east region and the five bands between
the macros (``band0`` to ``band4`` from south to north), and the ring group's
two flops take a branch of ``ring_clk``. Each branch has the cells given in
the following table, placed in a row above the group nearest the area's
centre (below the ring group for the ring branch), fixed and
``dont_touch`` like the other spares.

==============================  ==================  =========================================================
Cell                            Master              Connection
==============================  ==================  =========================================================
``spare_branch_<area>_gate``    ``sg13g2_slgcp_1``  CLK from ``clk`` (``ring_clk``), SCE on ``scan_en``,
                                                    GCLK on ``spare_branch_<area>_clk`` to the area's flops
``spare_branch_<area>_tielo``   ``sg13g2_tielo``    Drives ``spare_branch_<area>_off``, the gate's enable
                                                    alone
``spare_branch_<area>_tiehi``   ``sg13g2_tiehi``    Output open, for a metal-only change that turns the
                                                    branch on
==============================  ==================  =========================================================

In ``func`` every branch is off, so the spare flops and the tree buffers
behind the gates take no clock. In shift the test enable opens the gates,
and the spare flops shift in their chains. The spare flops of each chain
follow its other flops and end it, so that in ``func`` no flop takes its
scan input from a spare flop that has no clock. The last one feeds the scan
output's gate, which ``scan_mode`` holds in ``func``. The timer reads a gate's
enable alone, so the shift constraints set each branch gate's enable to 1,
as its test enable makes it in that mode.

A metal-only change that uses a spare flop moves its branch gate's enable
from the tie-low's net to the tie-high beside it, which turns the whole
branch on (Integration Notes, section 11).

15.4  Clock tree
================

Each new gate stands at the root of its own subtree, as the gates of the
earlier releases do, so the buffers behind it stop with its flops. The tree
builder aims at 160 ps of slew at the registers at the slow corner, which
gives at most 110 ps at the typical corner before extraction, inside the
leaf limit of 120 ps there and 30 ps short of the sign-off's 150 ps. Its own
default of 92.5 ps chose the largest buffers for most leaves. The builder
spends no skew on purpose (maximum skew 0), so that repair keeps the tree as
built, and no wire of the tree runs over 600 um between two of its cells,
which keeps the clock gates' own clock slew within the leaf limit. A tree
buffer whose flops or gates see more than 120 ps at the typical corner
before extraction is sized up one step. The insertion, skew and macro lead
targets of section 9.1 hold over every sink, the spare flops included in
shift.

15.5  Results
=============

Both designs of release 2.0 were signed off by whole runs of the sign-off
command from fresh clones, R53 for rxbf and R54 for rxbf8, with every
target of the requirements met. The operating power and the figures that
moved most are given in the following table, beside release 1.3.

================================  ==================  ==================
Figure                            rxbf, 1.3 / 2.0     rxbf8, 1.3 / 2.0
================================  ==================  ==================
Operating power                   101.45 / 86.48 mW   132.22 / 114.76 mW
Goal                              93.0 mW             124.0 mW
Whole-run power                   54.1 / 37.6 mW      66.3 / 48.0 mW
Flops clocked in every cycle      22.6 / 9.7%         22.8 / 11.0%
Clock gates                       180 / 228           184 / 240
Setup slack, slow                 +0.832 / +0.930 ns  +0.703 / +0.928 ns
Hold slack, fast                  +0.063 / +0.050 ns  +0.074 / +0.057 ns
Clock insertion, slow             2.104 / 2.303 ns    2.219 / 2.342 ns
================================  ==================  ==================

-------------------------------------------------------------------------------
16  Fast speed grade rxbf160
-------------------------------------------------------------------------------

The fast grade runs the same layout at 160 MHz (6.25 ns) on the slow corner.
Its function at the ports is that of rxbf in every cycle, including the
read-to-output latency of 10 + C cycles. Two adds that missed setup at
6.25 ns on release 2.0's routed layout now do part of their work in the
stage before. No stage is added and no timing exception comes with them.

16.1  RTL changes
=================

The two paths are given in the following table, as timed on release 2.0's
routed layout at 6.25 ns at the slow corner with sign-off parasitics.

==========================  ==========================  ==========  =========
Endpoint                    Start                       Data path   Slack
==========================  ==========================  ==========  =========
Lane ``product[31]``        Lane ``partial_sum[0]``     5.30 ns     -0.080 ns
``writeback_end[12]``       ``u_line_seq.phase[1]``     5.45 ns     -0.072 ns
==========================  ==========================  ==========  =========

The product path is the carry-propagate add of the multiplier's carry-save
pair, built as a near-ripple chain of about 30 cells. The write-back path
selects the channel's segment end and next length by ``phase`` (about
1.7 ns at that fanout), compares the end with the step depth, adds the
length and selects by ``change``. About 0.37 ns of its loss is clock skew.

*Product add.* Bits 0 to 7 of the carry-save pair are sums of the first five
Booth rows only, and bits 29 to 31 of the last three rows and the sign
correction, so both ends settle well before the middle bits. The multiply
stage therefore adds the low 8 bits of the pair and registers their sum and
carry out (``partial_low``, ``partial_low_carry``). It also adds the top 3
bits twice, without and with a carry in (``partial_top``,
``partial_top_carried``). Bits 8 to 28 stay in carry-save form
(``partial_sum``, ``partial_carry``). The product stage adds those 21 bits
with ``partial_low_carry`` as carry in, and their carry out selects the top
bits. The carry chain of the product stage shrinks from 32 bits to 21 bits
and a select, and the stage holds 57 register bits in place of 64. The
product is the sum modulo 2^32 of the same pair, split at bits 8 and 29 with
each carry passed up, so ``product`` holds the same value in every cycle.

Both widths come from the synthesis timing at 6.25 ns. Before the change the
worst path of the multiply stage ends in bits 11 to 22 (-0.48 ns), while
bits 0 to 7 have 0.28 to 4.5 ns of slack and bits 29 to 31 have 0.61 to
1.69 ns. Bits 8 and 9 arrive with -0.08 ns, so a 10-bit low add would end
about at the stage's worst slack, and a trial with 4 top bits put
``partial_top_carried[31]`` at -0.52 ns against the stage's -0.57 ns. At 8
low and 3 top bits the new registers have at least -0.33 ns, and the
stage's worst path stays in the unchanged middle bits.

*Segment end.* The step phase is a counter in the line sequencer, so the
phase of the next cycle is known a cycle ahead. The sequencer sends it to
the delay generator as ``step_phase_next``, the input of its ``phase``
register. Each lane of the delay generator selects the segment end and the
next length of that phase one cycle early into ``step_end`` and
``step_length``, which stand on the free clock beside the write-back
registers. In the step's cycle the comparison with the step depth uses
``step_end``, and the write-back loads ``step_end`` plus ``step_length``
when ``change`` is true and ``step_end`` otherwise. The phase select of
both values leaves the failing path, and the add runs from registers beside
the comparison.

``step_end`` and ``step_length`` cannot be stale. At every edge they load
exactly what the selected channel's own ``segment_end`` and ``next_length``
load at that edge, so they are copies of those registers and rest on no
property of the step schedule:

- ``step_phase_next`` is the value that ``phase`` takes at the edge, under
  the core reset, a line start, the end of the latency wait, a step or none.
- The selected channel's ``segment_end`` loads the current segment bus when
  its gate is enabled, that is on a preload fill (``fill_current``, during
  ``lane_fill_current``) or on the write-back of an earlier step
  (``write_here``). In that cycle ``step_end`` loads the same bus, which
  carries ``fill_length`` during a preload fill and ``writeback_end``
  otherwise. In any other cycle ``step_end`` loads the channel's present
  value.
- The selected channel's ``next_length`` loads ``fill_length`` on a fill of
  its next segment (``fill_next``), and ``step_length`` then loads the same
  value. In any other cycle it loads the present value.

This holds in every cycle, between lines and with ``step_valid`` low as
well, since neither register has a load condition of its own. Fills of any
channel in any cycle, ``step_hold``, commits and a write-back in the cycle
before a step therefore need no case of their own. ``line_begin`` and the
core reset clear only the flags, which are still selected by ``phase`` in
the step's cycle. The write-back of the previous step of another channel
changes a register that is not selected, and one of the selected channel
is taken from the bus. The comparison and the write-back therefore see the
same segment end and next length as before, and every register of the
delay generator, ``writeback_end`` included, holds the same value in every
cycle. ``phase`` loads ``step_phase_next`` and holds the same value as
before.

The synthesis of rxbf at 6.25 ns before and after the changes is given in
the following table. Slacks are the synthesis report's, with ideal clocks
and wires estimated by fanout, before any repair. Synthesis sizes each add
only until its own estimate of the layout meets the clock, so slacks of
unchanged logic move by up to 0.2 ns from one run to another. The depth of
the product stage is the figure that the change sets.

=========================================  ==================  ==================
Figure                                     Before              After
=========================================  ==================  ==================
Multiply stage, worst slack                -0.479 ns           -0.707 ns
New multiply stage registers, worst slack  (none)              -0.327 ns
Product stage, worst slack                 -0.497 ns           -0.539 ns
Product stage, carry chain                 32 bits, 28 cells   21 bits, 25 cells
``writeback_end``, worst slack             +0.079 ns           +0.267 ns
``step_end``, ``step_length``, worst       (none)              +0.258 ns
Worst slack of the design                  -0.764 ns           -0.713 ns
Total negative slack                       -63.35 ns           -41.47 ns
Cells                                      44,643              45,028
Registers                                  16,009              16,089
Area                                       1,769,305 um2       1,775,792 um2
=========================================  ==================  ==================

At 6.25 ns the worst path of the multiply stage ends in the middle bits in
both runs, in logic that did not change, and ``partial_low[7]`` keeps
0.58 ns to it. Synthesized at 5.0 ns, the product stage's worst slack moves
from -0.525 to -0.476 ns and the multiply stage's from -0.610 to -0.810 ns,
with ``partial_low[7]`` as its worst path, so 8 low bits are the most that
the multiply stage takes at the target clock. The area grows by 0.37%,
mostly in the 27 register bits of each lane of the delay generator.

16.2  Clock-tree and floorplan checks
=====================================

The project's clock-tree and floorplan checks set their macro lead and
outline rules for each design, as given in the following table. rxbf8 keeps
the rules of release 2.0. Insertion delay and skew over every sink stay at
3.0 and 0.6 ns at every corner and mode for both designs.

================  ==========================================  ====================================
Item              rxbf                                        rxbf8
================  ==========================================  ====================================
Macro lead        As timed, at least 0.05 ns, at slow in      Over the mean of the registers that
                  func mode                                   exchange data with the macro, at
                                                              most 0.2 ns at slow (section 9.1)
Lead ceiling      The smaller of 0.25 ns and the lead plus    None
                  the worst setup slack at the macro's
                  A_DIN, A_ADDR, A_WEN and A_MEN pins
Outline           The frozen synthesis (1,777,786 um2 of      Synthesized cells and macros fill
                  cells and macros) fills 52 +/- 0.5% of      52 +/- 0.5% of the core
                  the core (section 10.1)
Starting fill     Synthesized cells and macros of the         None
                  current netlist fill at most 54.6%
================  ==========================================  ====================================

The lead as timed is found for each register that captures the macro's
A_DOUT. It is the register's early clock arrival, plus the late less the
early arrival at the last pin that the two clock paths share, less the
macro's late arrival at A_CLK. The middle term is the reconvergence credit
that the timer gives on the read path. The macro's lead is the least over
its read registers. The lead plus the input slack is the largest lead at
which the macro's own input setup still holds, so a negative slack fails the
ceiling. The check writes the read path of the macro with the least lead in
full, and its reconvergence line agrees with the credit computed by the check
(0.0344 ns for window 4).

The bound on the starting fill is 5% above the frozen 52%. On the frozen core
it leaves room for 1,159,110 um2 of cells, 9.3% more than release 2.0.

Release 2.0's rxbf gives the figures in the following table at the slow
corner. Every macro is fed from the tree near its root and fails the floor,
which is the starting point of the fast grade. The input slack is given with
the constraints at 7.35 and at 6.25 ns, and the leads are the same with both.

=================  ========  ======  ======  ==============  ==============
Macro              A_CLK     Credit  Lead    Input, 7.35 ns  Input, 6.25 ns
=================  ========  ======  ======  ==============  ==============
Window 0           2.146     0.052   -0.143  3.979           2.879
Window 1           2.127     0.052   -0.149  1.347           0.247
Window 2           2.136     0.052   -0.148  2.127           1.027
Window 3           2.165     0.034   -0.201  3.055           1.955
Window 4           2.257     0.034   -0.293  2.977           1.877
Window 5           2.162     0.162   -0.048  3.265           2.165
Window 6           2.143     0.109   -0.094  1.671           0.571
Window 7           2.107     0.053   -0.127  3.936           2.836
Profile table      2.170     0.034   -0.138  5.017           3.917
Apodization table  2.150     0.052   -0.128  4.967           3.867
=================  ========  ======  ======  ==============  ==============

All figures are in ns. The starting fill of release 2.0 is 51.72% (1,060,736
um2 of cells and 708,499 um2 of macros), and the frozen synthesis fills
51.97% of the core. Two failing cases show the new rules refusing a fault.
Window 7 clocked behind three more buffers moves its lead from -0.127 to
-0.414 ns and is named below the floor, and a netlist with 12% more cell area
fills 55.44% and fails the starting fill while the outline still passes.

16.3  Grades and constraints
============================

The one layout is signed off in the two grades given in the following table.
Each grade has a design description and a sign-off configuration of its own,
and both read the same final netlist, DEF and GDS. The testbench gets the
grade's clock period as ``+period_ns`` in every run.

=========  ========  ========================  ========================  ======================
Grade      ``clk``   Design description        Configuration             Functional constraints
=========  ========  ========================  ========================  ======================
rxbf       7.35 ns   ``design.json``           ``signoff/rxbf.toml``     ``rxbf_func.sdc``
rxbf160    6.25 ns   ``designs/rxbf160.json``  ``signoff/rxbf160.toml``  ``rxbf160_func.sdc``
=========  ========  ========================  ========================  ======================

``rxbf160_func.sdc`` is ``rxbf_func.sdc`` with every value that follows from
the period taken at 6.25 ns: the clock, the one-period bounds on both reset
inputs and on the crossings, and the scan ports' budgets in functional use
(2.5 ns, 40% of the period). The sample, line start and beam budgets keep
their values in ns. Synthesis and every layout stage of rxbf are constrained
by it, through ``rxbf160_flow.sdc`` for the layout, with the derates and
uncertainty of the sign-off. Both grades share ``rxbf_shift.sdc`` at 25 MHz.
rxbf8 keeps ``rxbf_func.sdc`` for synthesis, layout and sign-off.

The targets of rxbf160 are those of rxbf at its own clock: setup at slow with
5% OCV and 0.22 ns of uncertainty, hold at every corner, at least 5.0 MS/s for
each lane (exactly 5.0 at the schedule of section 5), and an operating power of at
most 109.4 mW over the workload's beamforming window. The power goal is
rxbf's 93.0 mW scaled by 160/136, the same energy for each beam sample.

16.4  Clock tree
================

The read path of a window leaves 0.11 ns at 6.25 ns after the macro's
5.60 ns access, 0.32 ns of flop setup and 0.22 ns of uncertainty, for wire,
derate on the clock branches that launch and capture do not share, and the
macro's lead. Release 2.0 feeds each macro from a tree net chosen by arrival
near the root, so the read path's two clock paths share only the first
buffers, and the macro lags its read registers by up to 0.29 ns as the
timer sees it (section 16.2).

In rxbf each macro is now fed from the net that clocks the gate of its own
read registers, or from the net above it where that net already drives the
fanout limit. The gate and its subtree delay the read registers by about
0.8 ns beyond that net, so the macro gets a chain of one to five buffers.
The clock-tree step tries each length with each of sg13g2_buf_2, _4 and _8,
and keeps the chain whose lead as timed at the slow corner on placement
estimates comes closest to 0.12 ns. The lead is taken from the timer's own
path ends: the hold check at the macro's inputs gives its late arrival, and
the read path's setup checks give each register's early arrival and the
credit. rxbf8 keeps the feed chosen by arrival. The settings stand in rxbf's
design file of the flow (``macro_feed_rule``, ``macro_lead_aim``,
``macro_chain_limit``).

16.5  Results
=============

The fast grade's results are given in the following table, from the
recorded whole sign-off run of release 3.0 (R62), which signed the one
layout off in both grades, and the project's own checks in the same run.
rxbf8's rebuild on the shared RTL was signed off at 136 MHz in R63.

================================  ==================  ==================
Figure                            rxbf, 136 MHz       rxbf160, 160 MHz
================================  ==================  ==================
Setup slack, slow                 +1.330 ns           +0.230 ns
Hold slack, fast                  +0.036 ns           +0.036 ns
Operating power (goal)            86.74 mW (93.0)     101.73 mW (109.4)
Throughput per lane (goal)        4.250 MS/s (4.25)   5.000 MS/s (5.0)
Static drop, worse rail           0.069%              0.082%
Macro leads as timed, slow        0.098 to 0.170 ns   the same tree
Clock insertion, skew, slow       2.325, 0.360 ns     the same tree
Hold buffers                      3.91%               the same layout
================================  ==================  ==================

The throughput row comes from the workload counts of R77, which signed off
the same layout with the channel mask in release 3.2.

Release 2.0's layout timed at 6.25 ns missed setup by 0.170 ns on 320
endpoints, and drew 101.42 mW at 160 MHz. The run records give the
baseline, both attempts and the figures of each macro.

-------------------------------------------------------------------------------
17  Channel mask of release 3.1
-------------------------------------------------------------------------------

Release 3.1 adds CHANNEL_MASK, a shadow register that leaves chosen channels
out of every beam sum. A channel whose converter or cable has failed, or that
is too noisy to use, could be muted before only through the apodization
table. That table is indexed by aperture position, so muting channel c meant
rewriting its eight weight entries, sixteen ring writes, before every line
with a new aperture offset. The mask is written once. Both designs take the
change, rxbf with its one layout for both grades and rxbf8 with its own.

17.1  Function
==============

CHANNEL_MASK stands at 16'h0006 with bits [31:0], type RWS and reset value 0
on the core reset (Interface, sections 7.1 and 7.2). Like the other shadow
registers it is read and written at any time and reaches a line only in its
cycle 0. For every output of a line that starts while bit c is 1, channel c
adds nothing to the sum (q_c = 0 in the Interface, section 4.5). The outputs
of a line that a line start aborts keep that line's mask, the output in the
new line's cycle 0 included.

Everything else stays as in release 3.0: the timing of every output, STATUS,
the counters, CONFIG, the throughput (4.25 MS/s for each lane at 136 MHz
and 5.0 MS/s at 160 MHz) and the read-to-output latency of 10 + C
cycles. With the mask at 0 every port behaves as in release 3.0 in every
cycle, apart from the ring's responses to 16'h0006. Release 3.0 answers that
address as unmapped (status 02) and release 3.1 as a register (status 00 and
its value), which is how software tells the two apart.

The weight is forced to 0 as it enters the lane, at ``position_weight``. The
mask bit of each lane's channel is loaded beside that channel's weight in the
apodization unit, from a copy of the mask that the line sequencer takes with
the other line parameters. A masked channel is still delayed, read from its
window and counted like any other, and only its product is 0.

17.2  Base and patches
======================

The change comes after release 3.0's layouts are closed at both grades and
before the chip's tapeout. It is made as an ECO on release 3.0's routed
databases, which keeps their placement, clock tree and most of their wiring,
and with them the timing closure at 160 MHz. New cells stand in free sites
and are wired on Metal1 to Metal5, so every mask from the base layers to
Metal5 changes, and only the grid's TopVia1 and TopMetal1 stay. The spare
cells are kept for fixes after tapeout. The 68 new flops of rxbf would take
the spare flops of more than thirty groups and turn on most spare branches
(section 15.3).

``rtl/`` and ``tb/`` stay as released in 3.0, so that make still rebuilds
the base from committed files. The RTL change is ``eco/channel_mask_rtl.patch``
and the change of the model and testbench is ``eco/channel_mask_tb.patch``.
``make mask-src`` applies both to copies of the two folders in
``build/mask_src``, which the design descriptions
``designs/rxbf_mask.json``, ``designs/rxbf160_mask.json`` and
``designs/rxbf8_mask.json`` read. In the patched testbench the registers run
maps 16'h0006, and the mask's directed test joins that run
(``+test=registers,mask``), so each description keeps its twelve runs. The
released testbench judges the base only, since it expects status 02 at
16'h0006.

The base is each design's final database of release 3.0 (rxbf from R62,
rxbf8 from R63), rebuilt by make and held to the SHA-256 sums of release
3.0's netlist and final DEF. make stops on a difference. The GDS holds its
write time and is compared layer by layer instead (section 14.2).

17.3  New and changed registers
===============================

The patch adds registers and changes few existing ones, so that the cones to
copy stay small. The new and changed registers are given in the following
table, with paths of rxbf (rxbf8 adds the prefix ``u_rxbf.``). Lane i carries
C channels, and ``phase`` selects the channel of the step. The changed
registers are the ones whose next state differs between the base's netlist
and the patched synthesis, found as section 17.6 describes.

======================================  =======  ==============  ==========================================  =========================================
Register                                Kind     Flops           Clock gate and enable                       Fan-in cone
======================================  =======  ==============  ==========================================  =========================================
``u_ring.u_regs.channel_mask``          New      32, reset by    ``u_ring.u_regs.u_mask_gate``, a ring       ``access_data`` straight to D. The enable
                                                 ``core_rst_n``  write to register 6                         decodes the write and the register
                                                                                                             number
``u_line_seq.line_mask``                New      32, no reset    ``u_line_seq.u_line_mask_gate``,            ``channel_mask`` straight to D
                                                                 ``line_start_now``
``u_tables.u_apod.g_lane[i].mask_out``  New      1 a lane        ``u_tables.u_apod.g_lane[i].u_mask_gate``,  ``line_mask[C*i + phase]``, a C:1 select
                                                                 ``step_valid``
``g_lane[i].u_lane.position_weight``    Changed  16 a lane       The lane's pipeline gate, as before         ``lane_weight`` AND NOT the lane's
                                                                                                             ``mask_out``, one gate a bit
``u_ring.u_cdc.reply_hold``             Changed  32              ``u_ring.u_cdc.u_reply_gate``, as before    The read multiplexer, which takes
                                                                                                             ``channel_mask`` for register 6, and the
                                                                                                             table half select
``u_ring.u_node.status``                Changed  2               None, on ``ring_clk``                       The address map, whose ``addr_register``
                                                                                                             takes 16'h0006, and the dispatch
``u_ring.u_node.state``,                Changed  3 and 1         None, on ``ring_clk``                       The request issue from the same address
``u_ring.u_cdc.request_toggle``                                                                              map and the request state's own logic
======================================  =======  ==============  ==========================================  =========================================

rxbf gains 68 flops and six gates and changes 102 registers (rxbf8: 72
flops, ten gates and 165 registers, its eight lanes' weights included).
Each new gate is an ``sg13g2_slgcp_1``
behind ``rxbf_clock_gate`` with its test enable on ``scan_en``, so every new
flop shifts in scan. The line copy has a gate of its own rather than joining
the parameter gate, whose registers and cone then stay as they are. The AND
of the weight lies ahead of the multiply stage, off the path that binds at
6.25 ns. The ring node decodes the map on ``ring_clk`` and answered
16'h0006 as unmapped before the core saw it, so its map changes as well as
the core's read multiplexer.

17.4  Clocking
==============

Each new gate drives one buffer, as every gate of the base does, and that
buffer drives leaf buffers of at most eight flops each: one leaf for a
lane's mask bit and four for each 32-bit register. The new flops therefore
stand two buffers below their gate, like the flops of the base's gates with
more than six flops, and no gate drives a flop directly. A gate takes its
clock from a tree net that feeds a clock gate of the base within 400 um, and
never from a net that clocks flops, since a gate and its subtree delay their
flops by 0.5 to 0.8 ns beyond the net that feeds the gate, and a gate on a
flop-level net would put its flops past the latest arrival of the base. The
net is chosen so that the new flops land in the middle of the base's window
at the slow corner. From that net to the flops the stage counts 0.48 ns for
one leaf and 0.72 ns for four, and 0.1 ns for each millimetre between the
new gate and the base gate whose net it takes, as its trial routes measured.
A net keeps its fanout within 8.

The window is measured on the base at the slow corner, over the core clock's
flops and macro clock pins: 1.964 to 2.325 ns for rxbf (1.965 in the run
record of R62, which rounds the same arrival) and 2.102 to 2.495 ns for
rxbf8. The insertion and skew targets of section 9.1 and rxbf's macro lead
rule of section 16.2 hold over every sink at every corner and mode.

17.5  Scan
==========

The new flops are spread over the eight ``clk`` chains, so that the chains
still differ in length by at most one flop. Each chain's target is its share
of the new total, the longer targets going to the chains that are longer
already, and each new flop is spliced where its chain passes nearest, ahead
of a flop that is no spare, so that the spare flops stay at the chain's end
(section 15.3). Flops are given to chains pair by pair in order of distance
until each chain has its share. Most new flops stand in the east, so
stitching each into its nearest chain alone would load only the chains of
the last stripes and fail the floorplan check's chain rule. Chain 8 on
``ring_clk`` gets no flop, since every register changed on ``ring_clk``
keeps its flops. The stage lists every scan link that it changes and writes
the chain list of the changed layout, traced again from each scan input.

17.6  ECO stage
===============

The ECO is a scripted stage on the base database, with the steps given
below. A database is saved after each step, in ``build/mask/pnr``
(``build/rxbf8/mask/pnr`` for rxbf8).

#. Synthesize the patched copy with the design's constraints (6.25 ns for
   rxbf, 7.35 ns for rxbf8), by the same script as the base.
#. Find the new and changed registers. Both netlists are simulated on 4,096
   random patterns of every register output and input port, a fifth of them
   with each bus holding a small number, so that a decode of one value (the
   address 16'h0006) is met, and again on 16,384 patterns of other seeds,
   which meet rarer combinations. A register, gate or macro input whose
   value differs in either is changed; a register that the base lacks is
   new.
#. Copy into the database the fan-in cones of those inputs from the patched
   synthesis, back to registers, ports and constants. Registers are matched
   by name, while gate and net names need not match. A net of the cone is
   taken from the base instead where a base net depends on the same
   registers and ports, at most 16 of them, and equals it on every
   combination. Each constant input gets a tie cell of its own. The logic
   that the patch leaves unread is swept, back to the registers.
#. Remove the fillers and place the new cells at the mean place of the cells
   that they share nets with, with every start cell locked, then legalize
   them into free sites. Each input of a cone takes the nearest copy of its
   base net that has room for one more input, and a base net that new inputs
   would take over the fanout limit gives them a buffer of their own.
#. Clock the new gates as in section 17.4.
#. Make the new flops scan flops, splice them into the chains as in section
   17.5, and take each new scan enable from the nearest net of the scan
   enable's tree with room.
#. Route globally in incremental mode. Wires are destroyed only on nets
   whose pins changed since the base. Route in detail, and repair antennas
   where a rerouted net breaks the rule.
#. Repair timing on the new cells and nets only. Every start cell and every
   net that no new cell is on stays untouched, so no start cell is resized.
   Hold is repaired with buffers only where a path fails, at any corner.
#. Route the nets that the repair changed, and fill.
#. Finish as the base does: placement, antenna and wiring checks, hold
   buffer area, extraction and supply drop. Then write the DEF, netlist,
   GDS and the parasitics of each corner.

No start cell moves. The outline, pins, macros, power grid, spare cells and
their branches, the trunk of the tree and the macro feeds stay as in
release 3.0.

17.7  Timing and sign-off
=========================

Setup is checked at the slow corner with OCV and uncertainty at 7.35 ns for
rxbf and rxbf8 and at 6.25 ns for rxbf160, and hold at every corner, on the
ECO's layout. The paths that the change adds or alters are the weight AND,
the mask bit's select, the read multiplexer into the reply register, the
ring node's status and request paths on ``ring_clk`` and the enables of the
new gates. The run record gives the slack of each at every corner and mode.
Hold buffers stay within 8% of the standard-cell area.

The ECO's layouts are signed off with configurations of their own, which
take the limits of the base and are given in the following table. Equivalence compares the ECO's
netlist with the synthesis of the patched copy, and the RTL checks read the
patched RTL. The base's configurations stay as released and still judge the
base.

=============================  ===============================  =======  ==========
Configuration                  Limits                           ``clk``  Power goal
=============================  ===============================  =======  ==========
``signoff/rxbf_mask.toml``     ``signoff/rxbf.limits.toml``     7.35 ns  93.0 mW
``signoff/rxbf160_mask.toml``  ``signoff/rxbf160.limits.toml``  6.25 ns  109.4 mW
``signoff/rxbf8_mask.toml``    ``signoff/rxbf8.limits.toml``    7.35 ns  124.0 mW
=============================  ===============================  =======  ==========

Each configuration holds the layout to its base with the frozen check, whose
start is the base's final DEF. It keeps the ports, pins, pin order, outline,
placement and clock tree. Its exceptions list exactly what the ECO adds to
or takes from the tree and the placement: the new flops and gates as sinks
and tree cells, any start sink whose driver changes, and the removed start
cells. A goal of 0 on ``cells_moved`` holds every start cell in place, and
the cells added, removed and resized and the nets routed again are reported
with their cause. The spare check runs with no patch list, so a used spare
or a branch turned on fails it. ``make signoff`` builds the base, holds it
to release 3.0, applies the ECO and signs off rxbf_mask and rxbf160_mask,
and ``make DESIGN=rxbf8 signoff`` does the same for rxbf8_mask.

17.8  Results
=============

The main figures of the ECO's layouts are given in the following table,
from the whole sign-off runs of release 3.2 made from fresh clones, R77
(rxbf_mask and rxbf160_mask) and R78 (rxbf8_mask), which rebuilt release
3.1's layouts byte for byte. The run record of R67 onwards gives the
stage's own figures, the named paths and release 3.0's figures beside
them.

==============================  ==============  ==============  ==============
Figure                          rxbf_mask       rxbf160_mask    rxbf8_mask
==============================  ==============  ==============  ==============
Setup at slow, func             +1.330 ns       +0.230 ns       +0.886 ns
Hold at fast                    +0.030 ns       +0.030 ns       +0.026 ns
Operating power                 86.96 mW        101.98 mW       116.85 mW
Throughput per lane             4.250 MS/s      5.000 MS/s      4.250 MS/s
Cells added, removed            459, 168        459, 168        559, 164
Start cells moved, resized      0, 0            0, 0            0, 0
Start nets with wiring kept     98.76%          98.76%          98.77%
==============================  ==============  ==============  ==============
