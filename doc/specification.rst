===============================================================================
Arandal-RXBF Specification
===============================================================================

-------------------------------------------------------------------------------
1  Design
-------------------------------------------------------------------------------

Arandal-RXBF (level and top module ``rxbf``) is the 32-channel receive
beamformer of the portable ultrasound chip. It is implemented flat on IHP SG13G2
with the approved cell list, at 136 MHz (7.35 ns) on the slow corner. The front
end delivers 32 channels of 12-bit samples at 34 MS/s, one set every fourth
``clk`` cycle. Each lane reads delayed samples of its channels from the sample
windows, interpolates them at 1/16 sample, weights them and accumulates them. A
reduction switch adds the cluster partials into one 24-bit beam sample per input
sample. Tables and line parameters arrive over the chip's register ring on
``ring_clk``.

LANES sizes the datapath. It must divide the 32 channels evenly and give every
cluster the same number of lanes, so its legal values are 4 and 8. At LANES = 8
a lane carries C = 4 channels and one output leaves every 4 cycles. At
LANES = 4 a lane carries C = 8 channels, one output leaves every 8 cycles and the
depth advances by 2. Both give 4.25 MS/s per lane. Six lanes would leave some
lanes with six channels and 3.8 MS/s, below the requirement. The plan is
LANES = 8 at about 32,000 cells and ten RM_IHPSG13_1P_256x48_c2_bm_bist macros.
LANES is fixed after the first synthesis at the value whose cell count is
nearest 32,000, and the runs record that synthesis.

Everything seen at the ports and registers, including the arithmetic bit for
bit, is defined in the Arandal-RXBF Interface. This document gives the design
behind it and derives its limits.

-------------------------------------------------------------------------------
2  Units and data flow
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
                                   abort and error counters
Ring node and registers  1         Forwarding and decode on ``ring_clk``,
                                   crossing, registers, table access
=======================  ========  ============================================

Cluster k contains capture k, windows 2k and 2k+1 and LANES/4 lanes, and owns
channels 8k to 8k+7. Each window's read data fans out to the lanes of its
cluster. At LANES = 8 lane l carries the four channels of window l. At
LANES = 4 the lane of cluster k carries all eight. Lane l processes channel
l C + phi in phase phi of each output period, and all lanes run in lockstep.

The line sequencer drives one step interface to the delay and apodization units.
It asks for the state of phase phi of every lane, and the units answer one cycle
later with {di, f} and the weight for every lane. At each line start it sends a
one-cycle ``line_begin`` with a new two-bit line tag, which makes the tables
drop the old state and preload the new line.

-------------------------------------------------------------------------------
3  Pipeline and latency
-------------------------------------------------------------------------------

Output n leaves in cycle T(n) = 4 (L + n) + 16 of its line (Interface,
section 5). The read of the lane's phase-0 channel for output n is issued in
cycle T(n) - (10 + C), and the read of phase phi follows phi cycles later. The
path from that read to the output takes exactly 10 + C cycles and never waits
for a slot. Its stages are given in the following table.

==============================  ======  =======================================
Stage                           Cycles  Content
==============================  ======  =======================================
SRAM access                     1       Address and enable at the macro
Read data register              1       Register at the macro's pins
Cache                           1       lo and hi words of the channel
Select                          1       x[i] and x[i + 1] from the two words
Interpolation                   1       17-bit weighted sum
Weight multiply                 2       17 x 16 bits, two stages
Accumulation                    C       Sum over the lane's C channels
Cluster sum                     1       Register beside the reduction switch
Reduction switch                1       Sum, round, shift, saturate
Output register                 1       ``beam_*``
==============================  ======  =======================================

The cluster-sum registers stand beside the switch, so the wire from each cluster
(up to 1.1 mm) has a cycle of its own. A word that stays cached serves later
outputs of the channel without a new read. Before the first output of a line
every channel primes its cache with two reads, the first one output period (C
cycles) ahead of the regular read.

-------------------------------------------------------------------------------
4  Memories and port schedules
-------------------------------------------------------------------------------

4.1  Memories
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
that are cleared through ``core_srst_n`` (section 8.2), so a reset never moves
them near a clock edge and never writes a word.

4.2  Window port
================

In every cycle of the output period the window port belongs to the channel that
its lane processes in that cycle. A channel reads at most one word per output,
in its own cycle, as the first stage of that output's pipeline. No other read
can claim that cycle, so a read never waits and never meets another read.

A channel needs at most one read per output because its read position moves by
at most 2 STEP samples per output (Interface, section 4.7). At LANES = 8 the
move is at most 2 samples. When the word index of a channel moves to m', its
position is at most 4m' + 1, because it was below 4m' one output earlier. The
next move of the index needs a position of 4m' + 4, three samples on, which
takes at least two outputs. A channel at LANES = 8 therefore reads in at most
every second output period. At LANES = 4 the move is at most 4 samples, so it reads at
most once per period, and the window's channels own only four of the eight
cycles of the period.

Writes take the cycles without a read. The four channels of a window complete
their words in the same cycle, once every 16 cycles, and the capture stage holds
them in a write buffer. Any 8 consecutive cycles contain at most 4 reads of a
window at either value of LANES. At LANES = 8 each channel has two turns in
them and reads in one at most, and at LANES = 4 each channel has one turn. The
four writes therefore finish within 8 cycles of the words being complete, well
inside the 16-cycle frame. Over a 16-cycle frame a window makes at most 8 reads and 4
writes, within the sixteen cycles that the requirements give each port.

The write latency W, from the edge that samples the last sample of a word to the
edge that writes the word, is budgeted at 12 cycles: one each for the input
register and the packing register, up to 8 in the write buffer, and 2 to spare.
Section 7 uses that figure.

4.3  Table port
===============

Each table port runs a frame of 4 cycles. Slots 0, 1 and 2 serve fetches, in
round-robin order over the channels whose next-entry buffer is empty. Slot 3
serves ring reads and writes, so ring access never costs the datapath a fetch.
Every fetch carries the line tag, and data that returns for an older line is
dropped and counted.

At ``line_begin`` each table loads entries 0 and 1 of all 32 channels, 64
fetches. Three fetches per frame place the 63rd fetch in cycle 82 and the 64th
in cycle 84 after ``line_begin``, and its data is registered in cycle 86. The
sequencer issues ``line_begin`` at least 110 cycles before the first step,
which leaves 24 cycles in hand.

When a channel moves to a new segment or zone, its next-entry buffer empties
and one fetch refills it. If all 32 channels change together, the 32 fetches
take 11 frames, and the last data returns 46 cycles after the first change.
Segments and zones are at least 12 samples of depth long (Interface, section
4.7), which is 12 output periods at LANES = 8 and 6 at LANES = 4, or 48 cycles
at either value. Every refill therefore lands before the channel's next change.

-------------------------------------------------------------------------------
5  Arithmetic widths
-------------------------------------------------------------------------------

The widths follow from the ranges of the Interface, section 4.5, and no sum can
overflow. The least width of each value is given in the following table.

==========================  =====================================  ==========
Value                       Range                                  Bits
==========================  =====================================  ==========
Sample x                    -2048 to 2047                          12 signed
Interpolated y              -32768 to 32752                        17 signed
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
it stays within 16 times the sample range. The product is then below 2^31 in
magnitude. The sum of 32 products is below 2^36, since 32 x 32768 x 65535 is
less than 2^36. The segment end is compared only with depths up to 8191, and
grows only after a depth has reached it, so it never exceeds 8191 + 8191 and its
14 bits cannot wrap.

-------------------------------------------------------------------------------
6  Delay accuracy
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
7  Bounds on the line latency
-------------------------------------------------------------------------------

The line latency L (in samples) must let the newest sample of every output reach
the window before it is read, and keep the oldest one in the window until it has
been read. The Interface, section 4.7, sets 32 <= L, max(di) + 16 <= L and
L <= min(di) + 240. The derivation follows.

Output n of a channel with read position i = n + di reads word m + 1 with
m = i >> 2, whose last sample is 4m + 7 <= n + di + 7. That sample is sampled in
cycle 4 (n + di + 7) and written W = 12 cycles later at most (section 4.2). The
earliest read of the word is the priming read, T(n) - 10 - 2C. The condition

    4 (n + di + 7) + 12 <= 4 (L + n) + 16 - 10 - 2C

gives L >= di + 8.5 + C/2, that is di + 10.5 at LANES = 8 and di + 12.5 at
LANES = 4. The rule L >= max(di) + 16 keeps at least 3.5 samples (14 cycles) in
hand.

The window holds 64 words per channel. Word m + 1 is overwritten by word
m + 65, which is complete when sample 4m + 263 >= n + di + 260 arrives and is
written at least 2 cycles later. The latest read of word m + 1 is the phase
C - 1 read, T(n) - 11. The condition

    4 (L + n) + 16 - 11 < 4 (n + di + 260) + 2

gives L <= di + 259. The rule L <= min(di) + 240 keeps 19 samples in hand. Both
rules together allow a delay spread of 224 samples across the aperture, against
the 103 samples that the probe geometry needs.

The lower bound L >= 32 comes from the preload. With L = 32, T(0) is cycle 144,
and the first step of the line, one cycle ahead of the first priming read, falls
no earlier than cycle 117 (LANES = 4). ``line_begin`` must come at least 110
cycles before it, by cycle 7, which the registered ``line_start`` allows.

-------------------------------------------------------------------------------
8  Clocks, resets and crossings
-------------------------------------------------------------------------------

8.1  Clocks
===========

The clocks are given in the following table.

============  ========  ========  ==========================================
Clock         func      shift     Domain
============  ========  ========  ==========================================
``clk``       7.35 ns   40 ns     Datapath, tables, registers
``ring_clk``  100 ns    40 ns     Ring node and its side of the crossing
============  ========  ========  ==========================================

The two clocks are asynchronous. The ``clk`` tree is built from the pin at
mid-height on the east edge with buffers of at most x8 and a fanout of at most
8. Its trunk runs on Metal5 and Metal4 to the centre of each cluster region and
of the control band, with repeaters at least 250 um apart. The path from the pin
to the far corner of the west strip is 1.46 mm across and 1.02 mm up, about
2.5 mm. Repeaters every 100 um would spend about 2.5 ns of the 3.0 ns on that
path before its first branch. The targets of the tree are given in the
following table.

=========================================  ==============================================
Item                                       Target
=========================================  ==============================================
Insertion delay                            At most 3.0 ns at every corner
Skew over all sinks, macro pins included   At most 0.6 ns at every corner
Early clock at the macros                  At most 0.2 ns at the slow corner, for hold
Clock slew at the typical corner           Below 150 ps
Clock gate load                            At most six flops, or a buffer after the gate
=========================================  ==============================================

The clock gate exists only as sg13g2_slgcp_1, which drives eight scan-flop
clock pins and 80 um of wire at 152 ps, so a gate serves at most six flops
directly. ``ring_clk`` has a small tree of its own at the east end of the
control band.

8.2  Resets
===========

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through a
two-flop synchronizer (``rxbf_reset_sync``) in their own domain. In
``scan_mode`` the synchronizer is bypassed and the pin drives the reset. The
top level makes three reset nets:

* ``core_rst_n``, the synchronized core reset, asynchronous in assertion;
* ``core_srst_n`` (``rxbf_reset_sync_full``), synchronous in assertion and
  release, used as a synchronous reset by every register that reaches a table
  or window macro's address, data or enable pins, and by all logic feeding those
  registers;
* ``ring_rst_n_s``, the synchronized ring reset.

Each reset must be held for at least 500 ns with both clocks running
(Interface, section 8). The longest thing a reset must reach while still
asserted is the other domain's indicator (section 8.3). A core reset sets the
ring side's first two indicator flops at once, and the two further flops carry
it to the ring logic within two ``ring_clk`` edges, which the logic acts on at
the third, at most 300 ns after assertion. The table port needs three ``clk``
edges to enter its synchronous reset. 500 ns is five ``ring_clk`` periods and 68
``clk`` periods, which covers both with two ring periods to spare.

After release, each side's own indicator holds off requests for at least 6
cycles of its clock, and the ring side's indicator of a core reset stays set for
at least four ``ring_clk`` edges, 300 ns or more. The core has settled by then,
after 2 synchronizer cycles and 6 settle cycles (about 60 ns). The ring side
therefore answers with status 01 until at most 16 ``ring_clk`` cycles after the
release, as the interface states.

8.3  Crossing
=============

Register and table accesses cross from ``ring_clk`` to ``clk`` as a held
request with a toggle, and come back as a held response with an acknowledge
toggle. The rules are these:

* The held request and response registers have no reset.
* A toggle passes four flops of the receiving clock, two synchronizer flops and
  two more, before the receiver compares it with its reference.
* Each side sees the other side's reset through an indicator made of two flops
  that the other reset sets asynchronously, followed by two flops without
  asynchronous set that only the side's own reset clears. No logic uses the
  indicator before it has passed all four.
* Each side's own reset also sets its indicator, through a settle counter of at
  least 6 cycles after its own release, so that the toggle synchronizer has
  refilled and the reference has copied it before a request is started or
  accepted.
* While its indicator is set, a side copies the synchronized toggle into its
  reference and does not act on it. The ring side answers new requests with
  status 01, and ends a pending one with status 01 after a core reset or drops
  it after its own reset.

A reset sets the first two flops of the other side's indicator at once, so the
indicator reaches the logic after two edges, while a toggle changed by the same
reset needs four. The toggle therefore cannot overtake the indicator.

A request takes about 8 ``ring_clk`` cycles from its last byte to the response.
Raising the toggle takes one or two ``ring_clk`` cycles, the crossing four
``clk`` cycles, the table slot and read up to seven ``clk`` cycles, and the way
back four ``ring_clk`` edges.

8.4  Scan
=========

Scan is full scan with clock gating. The clock gates are sg13g2_slgcp_1 behind
``rxbf_clock_gate`` with the test enable on ``scan_en``, so every flop is
clocked during shift. The gates sit on register banks with a common enable:
packing registers, cache words, delay and weight states, and idle lanes. The
chains are given in the following table.

======  ============  ====================================================
Chain   Clock         Flops
======  ============  ====================================================
0 to 7  ``clk``       The core flops, stitched by location, balanced
8       ``ring_clk``  Ring node, forward FIFO, ring side of the crossing
======  ============  ====================================================

Chains stay inside one clock domain, because the approved list has no latch for
a lockup. No chain ends on the first stage of a synchronizer. The flops are
swapped for scan flops after the floorplan and stitched by location after the
first global placement, and both clocks shift at 25 MHz. The chain lengths are
set then and come from the stitching run.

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
9  Floorplan
-------------------------------------------------------------------------------

9.1  Outline
============

The outline is a rectangle 1.4 times taller than wide, sized at RTL freeze so
that the synthesized standard-cell area plus the ten macros fill 52% of it.
With the first estimate of 0.85 mm2 of cells and 10 x 596.48 x 118.78 um =
0.708 mm2 of macros, the derivation gives the figures in the following table.

===================  ==========================================  ============
Item                 Derivation                                  Estimate
===================  ==========================================  ============
Core area            (0.85 + 0.708) / 0.52                       3.00 mm2
Core width           square root of (3.00 / 1.4)                 1,463 um
Core height          1.4 x width                                 2,048 um
Macro column height  10 x 118.78 um                              1,188 um
Band height          (2,048 - 1,188 - 4 g) / 5                   172 - 0.8 g um
East region width    1,463 - 60 - 596.48                         807 um
===================  ==========================================  ============

Here g is the gap between back-to-back macros, set in the floorplan script.
The sizes are rounded to the 3.78 um row and the 0.48 um site. The frozen
outline replaces these estimates at RTL freeze, computed by the same formula
from the cell area of the synthesis run at freeze, and the run record gives it.

The band height must be at least 120 um. At zero gap that holds while the
synthesized cell area is at least 0.48 mm2, 44% below the estimate, and bands of
150 um hold down to 0.69 mm2. If the frozen outline gives less than 120 um, the
floorplan is redesigned and reviewed before layout goes on.

9.2  Macros and bands
=====================

The ten macros stand in one column against the west strip. Each blocks Metal1
to Metal4 and has its pins on its lower edge. They are paired so that the pin
edges of a pair face a band of logic between them: the lower macro is mirrored
(MX) and the upper one is unrotated (R0). A pair is 2 x 118.78 + 172 = 410 um
high. From south to north the column holds the pairs and bands in the following
table.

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
cluster bands. The lanes of a cluster, with their delay and weight states, sit
in the east region at the height of their band. The reduction switch and the
output registers sit at mid-height against the east edge. The ring node,
registers and crossing sit at the east end of the control band. Vertical
signals cross the macro column only in the west strip and the east region,
because Metal5, the only free layer over a macro, runs horizontally.

The west strip is 60 um wide and 2,048 um high. It holds the 385 input
registers, about 26,500 um2 of scan flops in 123,000 um2, which leaves most of
its area and tracks to the sample bus.

9.3  Pins
=========

The pins are grouped by interface on the edges given in the following table.

======  =====  =======================================================  =======
Edge    Pins   Ports                                                    Pitch
======  =====  =======================================================  =======
West    385    ``smp_data`` in channel order from the south,            4.3 um
               ``smp_valid`` at mid-height
East    60     ``beam_*`` (38), ring (18), ``ring_clk``,                4 um
               ``ring_rst_n``, ``clk``, ``rst_n``
North   1      ``line_start``, above the east region                    none
South   20     ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``    10 um
======  =====  =======================================================  =======

Each cluster's 96 sample pins spread over the 410 um of its macro pair, which
gives 4.3 um, about ten Metal3 tracks per pin. The 60 east pins span 240 um at
mid-height, within the control pair, with ``clk`` at the centre. The
``line_start`` register stands at the north edge, and its delay is part of the
fixed 16 cycles of T(n).

-------------------------------------------------------------------------------
10  Power grid
-------------------------------------------------------------------------------

Signals use Metal1 to Metal5, and the grid uses Metal5 and TopMetal1. The
standard-cell rails on Metal1 connect through via stacks to vertical TopMetal1
straps. Horizontal Metal5 straps tie the TopMetal1 straps together and cross
each macro's VDD!, VDDARRAY! and VSS! pins on Metal4. The block's supply pins
are the TopMetal1 straps. Nothing is drawn on TopMetal2, which belongs to the
chip, so its rule for wide parallel lines does not arise inside the block, and a
project script checks that the GDS holds no TopMetal2 shape.

The static drop is limited to 2% of the supply on each rail, 24 mV at the
nominal 1.2 V. At this single level the whole budget is the block's. Drops at
the chip and block levels add, so a chip integrator must share the 2% between
the chip grid and the block, and the block's measured drop tells how much is
left for the chip. The strap widths and pitches are set in the grid script, and
the static analysis of the sign-off run gives the drop.

-------------------------------------------------------------------------------
11  Timing budgets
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
figures are estimates from the first area estimate and the Liberty views, and
the routed runs give the measured ones.
