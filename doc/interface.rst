===============================================================================
Arandal-RXBF Interface
===============================================================================

This document defines everything that can be seen at the ports and registers of
``rxbf``, to the cycle and to the bit. The internal design, and the derivation of
the limits given here, are in the Arandal-RXBF Specification.

-------------------------------------------------------------------------------
1  Design and conventions
-------------------------------------------------------------------------------

``rxbf`` is a 32-channel receive beamformer. It takes one set of 32 twelve-bit
samples every fourth ``clk`` cycle, delays every channel by its own
piecewise-linear focus delay, interpolates at 1/16 sample, weights the channel by
its apodization value and sums the channels into one 24-bit beam sample. A
channel mask can leave chosen channels out of the sum. Line parameters and the
two 256-entry tables are written and read over a byte-wide register ring on
``ring_clk``, which is asynchronous to ``clk``.

Two top-level parameters are visible at the interface.

=============  ==========  ====================================================
Parameter      Value       Meaning
=============  ==========  ====================================================
LANES          4 (or 8)    Lanes of the datapath
RING_NODE      6'h05       Node address on the register ring
=============  ==========  ====================================================

From LANES follow C = 32 / LANES, the number of ``clk`` cycles between
outputs, and STEP = 8 / LANES, the depth advance per output. At LANES = 4, C is
8 and STEP is 2, and at LANES = 8 they are 4 and 1. The block therefore
delivers one beam sample for every second input sample (17 MS/s at 136 MHz)
at LANES = 4, and one for every input sample (34 MS/s) at LANES = 8. Either
value gives 4.25 MS/s of beam samples per lane.

Cycles are counted on rising edges. A signal is said to be "in cycle k" when it
holds that value at rising edge k. Inputs are sampled at that edge, and an
output in cycle k is driven from edge k-1 and sampled by the receiver at edge k.
For a line, edge 0 is the edge at which ``line_start`` is sampled high.

-------------------------------------------------------------------------------
2  Ports
-------------------------------------------------------------------------------

Every functional output comes straight from a flip-flop. The ports are listed
in the following table.

==================  =====  ===  ========  ===============================================
Port                Width  Dir  Clock     Function
==================  =====  ===  ========  ===============================================
``clk``             1      in             Core clock, 136 MHz
``rst_n``           1      in             Core reset, active low, asserted asynchronously
``smp_data``        384    in   clk       Channel c in bits 12c+11:12c, signed
``smp_valid``       1      in   clk       Sample set valid
``line_start``      1      in   clk       First cycle of a line
``beam_data``       24     out  clk       Beam sample, signed, 0 when not valid
``beam_valid``      1      out  clk       Beam sample valid
``beam_depth``      13     out  clk       Depth n of the sample, 0 when not valid
``ring_clk``        1      in             Ring clock, 10 MHz
``ring_rst_n``      1      in             Ring reset, active low, asserted asynchronously
``ring_in_data``    8      in   ring_clk  Ring byte from the previous node
``ring_in_valid``   1      in   ring_clk  Ring byte valid
``ring_out_data``   8      out  ring_clk  Ring byte to the next node, 0 when idle
``ring_out_valid``  1      out  ring_clk  Ring byte valid
``scan_mode``       1      in             Test mode, 0 in functional use
``scan_en``         1      in             Scan shift enable, 0 in functional use
``scan_in``         9      in             Scan chain inputs, chain 8 on ring_clk
``scan_out``        9      out            Scan chain outputs, 0 while ``scan_mode`` is 0
==================  =====  ===  ========  ===============================================

Samples are two's complement. Channel c (0 to 31) belongs to sample window c/4
and to cluster c/8. The scan ports have no function while ``scan_mode`` and
``scan_en`` are 0. Each ``scan_out[k]`` is the AND of the last flop of chain k
and ``scan_mode``, so it reads 0 whenever ``scan_mode`` is 0, also during and
after a reset. In the RTL, before the chains are stitched, ``scan_out`` is tied
to 0.

-------------------------------------------------------------------------------
3  Line protocol and sample capture
-------------------------------------------------------------------------------

3.1  Starting a line
====================

A line starts when ``line_start`` is 1 in a cycle while CONTROL.enable is 1. That
cycle is cycle 0 of the line. The line takes the values of the shadow registers
in cycle 0 (section 7.2) and keeps them to its end. A ``line_start`` while
CONTROL.enable is 0, or while the core is in reset, is ignored and counted
nowhere. Clearing CONTROL.enable affects only later line starts, so a running
line completes.

A line is active from cycle 0 through cycle T(n_last), the cycle of its last
output (section 5). A line with N = 0 has no output and is active in cycle 0
only. A line ends early when the next line starts (section 5.2).

3.2  Samples
============

Sample s of the line (s = 0, 1, 2, ...) is expected in cycle 4s with
``smp_valid`` = 1, so ``line_start`` and the ``smp_valid`` of sample 0 fall in the
same cycle. The value x_c[s] used by the arithmetic is ``smp_data`` channel c in
cycle 4s. Samples are taken in every expected cycle while the line is active.

Two kinds of error are counted in VALID_ERROR_COUNT, at most one per cycle and
only while a line is active:

* Missing sample. ``smp_valid`` is 0 in an expected cycle. Sample s of every
  channel is then taken as 0.
* Misplaced valid. ``smp_valid`` is 1 in a cycle that is not 4s. The sample is
  ignored.

Outside an active line ``smp_valid`` and ``smp_data`` are ignored and nothing is
counted.

3.3  Sample window
==================

Each channel keeps the latest 256 samples of the current line. Samples 4m to
4m+3 of channel c form word m, with sample 4m in bits 11:0 and 4m+3 in bits
47:36, and the word is stored at address {c[1:0], m[5:0]} of window c/4. Word
addresses are aligned to the line start, and the contents of a window at a line
start are those of the previous line.

-------------------------------------------------------------------------------
4  Beam arithmetic
-------------------------------------------------------------------------------

4.1  Line parameters
====================

A line uses the following values, copied from the shadow registers in cycle 0.

=====  ========================  ==============================================
Name   Source                    Range and meaning
=====  ========================  ==============================================
N      LINE_LENGTH[12:0]         Outputs at depths n = 0, STEP, 2 STEP, ... < N
L      LINE_LATENCY[7:0]         Line latency in samples
A      APERTURE_OFFSET[4:0]      Aperture offset
S      OUTPUT_SHIFT[4:0]         Right shift of the channel sum
M      CHANNEL_MASK[31:0]        Channel c left out of the sum where bit c is 1
=====  ========================  ==============================================

Channel c sits at aperture position p = (c - A) mod 32. It uses profile entries
P[8p + j] and apodization entries W[8p + z], with j and z from 0 to 7.

4.2  Table entries
==================

Both tables hold 256 entries of 48 bits. The fields of a profile entry are
given in the following table.

=========  ======  ===========================================================
Field      Bits    Format
=========  ======  ===========================================================
length     47:35   Segment length in input samples, unsigned
slope      34:14   Two's complement, 2^-20 sample per input sample of depth
start      13:0    Unsigned 8.6, whole samples in 13:6, 1/64 sample in 5:0
=========  ======  ===========================================================

The fields of an apodization entry are given in the following table.

=========  ======  ===========================================================
Field      Bits    Format
=========  ======  ===========================================================
zone end   47:35   Depth at which the zone ends, unsigned
reserved   34:16   Stored and read back, no function
weight     15:0    Unsigned 1.15
=========  ======  ===========================================================

4.3  Focus delay
================

Each channel keeps a segment index j, a delay d (28 bits unsigned, 8.20), a
segment end e_p (14 bits unsigned) and the slope of segment j. At the first
output of the line (n = 0) these are set to j = 0, d = start_0 << 14 and
e_p = length_0.

At every later output, at depth n:

* if j < 7 and n >= e_p, then j = j + 1, d = start_j << 14 and
  e_p = e_p + length_j;
* otherwise d = (d + slope_j x STEP) mod 2^28, with the slope sign-extended to
  28 bits.

At most one segment change happens per output, and the length of segment 7 is
not used. The delay of the output is di = d[27:20] whole samples and
f = d[19:16] sixteenths.

4.4  Apodization
================

Each channel keeps a zone index z and a zone end e_w. At the first output,
z = 0 and e_w = zone_end_0. At every later output at depth n, if z < 7 and
n >= e_w, then z = z + 1 and e_w = zone_end_z. The weight of the output is
weight_z, taken after this step.

4.5  Interpolation, weighting and sum
=====================================

The read position of channel c is i = n + di (14 bits). The output is formed as
follows, every step exact:

* y_c = x_c[i] x (16 - f) + x_c[i + 1] x f, signed, in [-32768, 32752];
* q_c = 0 where bit c of M is 1, else q_c = y_c x weight_z, signed;
* a = sum of q_c over the 32 channels, signed, in (-2^36, 2^36);
* r = a if S = 0, else r = (a + 2^(S-1)) >>> S, an arithmetic shift;
* ``beam_data`` = r saturated to [-2^23, 2^23 - 1], and ``beam_depth`` = n.

A masked channel is still delayed, read and counted like any other (sections
4.6 and 7.3), and only its term of the sum is 0. With every bit of M set, every
output of the line has ``beam_data`` = 0.

4.6  Window cache
=================

The samples x_c[i] and x_c[i + 1] are read from two cached words per channel,
lo (word m) and hi (word m + 1), where m = i >> 2 of the channel's previous
output. The first output of a line loads both words from the window. At each
later output, if the new word index m' differs from m, then lo takes the old hi,
hi is read from the window at word m' + 1, and POSITION_ERROR_COUNT increments
if m' is not m + 1. The output then takes x_c[i] as sample i mod 4 of lo, and
x_c[i + 1] as the next sample of lo, or sample 0 of hi where i mod 4 is 3,
whatever words lo and hi hold. The cache rule gives the data and
POSITION_ERROR_COUNT also for a program that breaks only the rule on the read
position's move. With L below 32 the count is undefined as well as the data.

4.7  Valid programs
===================

The results of sections 4.3 to 4.6 equal the ideal sums only for a valid
program. A program is valid when, over the whole line and every channel:

* L >= 32;
* L >= max(di) + 16 and L <= min(di) + 240;
* the read position moves by 0 to 2 STEP samples from one output of a channel to
  the next;
* zone end 0 and the length of segment 0 are at least 1;
* from zone 1 and segment 1 on, every used segment is at least 12 samples of
  depth long, and every zone end exceeds the previous one by at least 12
  samples, at either value of LANES. That is 6 outputs at LANES = 4 and 12
  outputs at LANES = 8.

With a valid program POSITION_ERROR_COUNT stays 0. Outside these rules the data
of the affected outputs is undefined, except as section 4.6 gives it, and
nothing checks the program. L must be at least 5 at LANES = 4 and at least 3 at
LANES = 8, also in a program that breaks the rules above, and the timing of
section 5 then holds for every program.

-------------------------------------------------------------------------------
5  Output timing
-------------------------------------------------------------------------------

5.1  Normal lines
=================

The output at depth n is in cycle

    T(n) = 4 (L + n) + 16

of its line, with ``beam_valid`` = 1, ``beam_data`` as in section 4.5 and
``beam_depth`` = n. Outputs leave every C cycles, in order of depth, with no
stall. T0 = T(0) = 4L + 16, so the first output of a valid program leaves
between cycles 144 and 1036.

5.2  Line starts and aborts
===========================

A line start while the previous line is still active aborts that line. Its
output in the new line's cycle 0 still leaves, no later output of it leaves,
and ABORT_COUNT increments. Table fetches and window reads that the old line
still has in flight are dropped and counted in STALE_COUNT. Neither the old
line's data nor its table entries reach the new line.

For a line of N outputs, the last output is at T(n_last) <= T0 + 4N - 4. A
line start in a later cycle aborts nothing. A line start in cycle T(n_last)
loses no output but counts an abort. The spacing of T0 + 4N cycles between line
starts is therefore always lossless and never counts an abort.

-------------------------------------------------------------------------------
6  Register ring
-------------------------------------------------------------------------------

6.1  Frames
===========

A frame is 8 bytes on consecutive ``ring_clk`` cycles with ``ring_in_valid`` = 1,
and frames are separated by at least one idle cycle. A frame begins at a cycle
with ``ring_in_valid`` = 1 after a cycle with ``ring_in_valid`` = 0 (section 8
gives the first frame after a ring reset). The bytes of a request and of the
response are given in the following table.

======  =============================================  ==================================
Byte    Request                                        Response
======  =============================================  ==================================
0       {cmd[1:0], node[5:0]}, cmd 01 write, 10 read   {2'b11, RING_NODE}, that is 8'hC5
1       0                                              Status
2       Address[15:8]                                  Address[15:8]
3       Address[7:0]                                   Address[7:0]
4 to 7  Write data [31:24] to [7:0]                    Read data, or the write data
======  =============================================  ==================================

Addresses are register numbers, not byte addresses. The status codes are given
in the following table.

======  ======================================================================
Status  Meaning
======  ======================================================================
8'h00   Done
8'h01   Core in reset, not done (section 8)
8'h02   Unmapped address, not done
8'h03   Busy, not done (section 6.3)
======  ======================================================================

A read that is not done returns data 0, and a write that is not done echoes its
data. Byte 1 of a request is not checked.

6.2  Forwarding
===============

A frame whose byte 0 is not {01, RING_NODE} or {10, RING_NODE} is forwarded
unchanged. Response frames of every node are therefore forwarded too. When the
node is not sending a response and its FIFO is empty, a byte sampled on
``ring_in`` at edge t is on ``ring_out`` at edge t + 2.

Frames that arrive while the node sends a response wait in a 16-byte forward
FIFO and follow the response after one idle cycle. The node starts a response
only when no forwarded frame is being sent and the FIFO is empty, so the FIFO
never fills and no frame is lost. A response can therefore be held back while
the ring carries frames with single idle cycles between them. Every frame the
node sends is followed by at least one idle cycle, and forwarded frames keep
their order.

6.3  Requests to the node
=========================

A request addressed to the node is consumed and not forwarded. The node serves
one request at a time. A request is pending until the ``ring_clk`` edge at which
the node drives the last byte of its response. A second request whose byte 0 is
sampled before that edge is answered with status 03 and not executed. A status
03 answer takes the request's place as it passes, like a forwarded frame
(section 6.2), so it can begin before the request's last byte. The order of
that answer and the response to the pending request is free.

The response is sent when the access is done. Without other traffic on the
ring, a second request and its status 03 answer included, it starts within 16
``ring_clk`` cycles of the last byte of the request.

-------------------------------------------------------------------------------
7  Registers
-------------------------------------------------------------------------------

7.1  Register map
=================

The registers are listed in the following table, with e = 0 to 255.

==============  =====================  ====  ======  ==============================================
Address         Name                   Type  Reset   Fields
==============  =====================  ====  ======  ==============================================
16'h0000        CONFIG                 RO    fixed   [7:0] LANES, [15:8] 32, [23:16] 16
16'h0001        CONTROL                RW    0       [0] enable, [1] clear counters
16'h0002        LINE_LENGTH            RWS   0       [12:0] N
16'h0003        LINE_LATENCY           RWS   64      [7:0] L
16'h0004        APERTURE_OFFSET        RWS   0       [4:0] A
16'h0005        OUTPUT_SHIFT           RWS   0       [4:0] S
16'h0006        CHANNEL_MASK           RWS   0       [31:0] M, bit c for channel c
16'h0008        STATUS                 RO    live    [0] line active, [1] error
16'h0009        LINE_COUNT             RO    0       [15:0] lines started
16'h000A        ABORT_COUNT            RO    0       [15:0] lines aborted
16'h000B        VALID_ERROR_COUNT      RO    0       [15:0] missing and misplaced samples
16'h000C        STALE_COUNT            RO    0       [15:0] fetches and reads dropped
16'h000D        POSITION_ERROR_COUNT   RO    0       [15:0] position jumps
16'h1000 + 2e   PROFILE_LO[e]          RW    kept    Entry e bits [31:0]
16'h1001 + 2e   PROFILE_HI[e]          RW    kept    [15:0] entry e bits [47:32]
16'h2000 + 2e   APOD_LO[e]             RW    kept    Entry e bits [31:0]
16'h2001 + 2e   APOD_HI[e]             RW    kept    [15:0] entry e bits [47:32]
==============  =====================  ====  ======  ==============================================

RWS marks a shadow register. Reset values apply at a core reset, and "kept"
means that the tables keep their contents through either reset. Unused bits
read 0 and ignore writes. A write to a read-only register is done (status 00)
and has no effect. Every other address is unmapped.

CHANNEL_MASK is new in release 3.1. Release 3.0 answers 16'h0006 as an unmapped
address (status 02), and release 3.1 answers it as a register (status 00 and
its value). Outside a core reset, software can read 16'h0006 to tell the two
releases apart. With CHANNEL_MASK at 0, every port behaves as in release 3.0 in
every cycle, apart from these responses.

CONFIG is answered by the ring side, so it reads 32'h0010_2004 at LANES = 4
(32'h0010_2008 at LANES = 8) also while the core is in reset.

7.2  Control, shadowing and status
==================================

Writing CONTROL sets enable from bit 0. Writing 1 to bit 1 clears the five
counters, and bit 1 reads 0. The shadow registers are read and written at any
time and reach a line only in its cycle 0. STATUS bit 0 is 1 while a line is
active.

CHANNEL_MASK shadows like the others. A line takes M in its cycle 0 and uses
it for every one of its outputs, so a write during a line acts from the next
line start. The outputs of a line that a line start aborts keep that line's
mask, the output in the new line's cycle 0 included (section 5.2). The register
returns to 0 at a core reset and keeps its value through a ring reset alone.

STATUS bit 1 (error) is 1 while VALID_ERROR_COUNT or POSITION_ERROR_COUNT is
nonzero, so software can watch both in one read. It is a register beside the
counters, on ``clk`` and the core reset. It is set in a cycle in which either
counter takes a nonzero increment and cleared by the counter clear and by a
core reset. A clear in the same cycle as an increment wins, as it does for the
counters. At every cycle, and so at every read served, bit 1 equals
(VALID_ERROR_COUNT != 0) or (POSITION_ERROR_COUNT != 0). Up to release 1.2,
bit 1 showed a pending table access and always read 0.

7.3  Counters
=============

The five counters are 16 bits wide and saturate at 16'hFFFF. LINE_COUNT counts
every line start that is not ignored, lines with N = 0 included. A read returns
the count at the moment the read is served in the core.

STALE_COUNT counts the work in flight that a line start drops. It adds every
window read issued in cycle 1 of the new line or in the two cycles before it,
counted as the read reaches the lane's cache stage (at most LANES in one cycle),
and every table fetch whose data returns for an ended line (at most one per
table in one cycle). A read is issued at every output where the cache rule of
section 4.6 reads a word. For the channel in phase phi = c mod C, the read of
output n is issued in cycle T(n) - 10 - C + phi of its line, and the read of
the first output's lo word in cycle T(0) - 10 - 2C + phi. A line start in a
cycle later than every table read of the old line's fetches (section 9)
therefore adds exactly the reads issued in its window. Otherwise the number of
fetches that it adds depends on the fetch order, which is free. The count stays
0 until the second line start after a core reset.

Of an aborted line, POSITION_ERROR_COUNT counts the jumps of outputs whose
reads fall in cycle 2 of the new line or earlier, and no later ones.

7.4  Table access
=================

Writing PROFILE_LO or APOD_LO stores the 32 bits in a write staging register,
which both tables share, and leaves the table unchanged. Writing PROFILE_HI or
APOD_HI writes the whole entry {data[15:0], staging} to the table named by the
address. An entry is therefore written from the last LO write of either table.
Reading either half reads the entry from the table. The staging register is
undefined after a core reset, so a LO write must follow the reset before the
next HI write.

-------------------------------------------------------------------------------
8  Resets
-------------------------------------------------------------------------------

Both resets are asserted asynchronously and released through two flip-flops of
their own clock. Each must be held low for at least 500 ns with both clocks
running, and they may overlap in any way. In ``scan_mode`` each reset acts
straight from its pin. No port accepts a transfer while the logic behind it is
in reset: ``smp_*`` and ``line_start`` are ignored during a core reset, and
``ring_in_*`` during a ring reset. What a reset of one domain alone does is
given in the following table.

===============  ==========================================  ==========================================
Item             Core reset (``rst_n``) alone                Ring reset (``ring_rst_n``) alone
===============  ==========================================  ==========================================
Running line     Stops at once, no ``beam_valid`` from the   Runs on with its parameters
                 assertion on
Registers        CONTROL, shadows and counters to reset      Unchanged
                 values, staging undefined
Tables           Kept                                        Kept
Windows          Undefined                                   Unchanged
Ring traffic     Forwarded as usual                          Outputs idle, frames in the FIFO and
                                                             arriving frames lost
New requests     Status 01, except CONFIG                    Ignored, no response
Pending request  Answered, never replayed (section 9)        No response (section 9)
===============  ==========================================  ==========================================

After a core reset, let e be the second rising edge of ``clk`` that samples
``rst_n`` high. A request to a register or table entry whose last byte is
sampled at the third rising edge of ``ring_clk`` after e, or later, is served,
and one whose last byte is sampled earlier is answered with status 01. A
``ring_clk`` edge that falls together with e may count on either side. At the
nominal clocks this ends less than 16 ``ring_clk`` cycles after ``rst_n``
rises. CONTROL.enable is 0 after a core reset, so the first line start taken is
the first one after a ring write sets it (section 9), and its sample 0 is the
sample set of that cycle (section 3.2).

After a ring reset, the node takes every frame whose byte 0 is sampled at the
fifth ``ring_clk`` edge after ``ring_rst_n`` rises or later. A frame that
begins earlier is taken whole or ignored whole, and which of the two is free.
Requests other than to CONFIG are answered with status 01 until at most 16
``ring_clk`` cycles after ``ring_rst_n`` rises.

-------------------------------------------------------------------------------
9  Requests that meet
-------------------------------------------------------------------------------

Requests can meet on one register, one table entry or one port. The outcome of
every such case, or the fact that the order is free, is given in the following
table.

=================================================  ===============================================
Case                                               Outcome
=================================================  ===============================================
Ring write to a shadow register near a line start  The line takes the old or the new value, all
                                                   bits together. A write whose response has begun
                                                   on ``ring_out`` before cycle 0 reaches that
                                                   line, and a write whose request begins after
                                                   cycle 0 reaches the next one. In between, which
                                                   line it reaches first is free
Two shadow writes around a line start              The line can take one new and one old value
Ring table write during a line                     The entry changes whole at one table slot,
                                                   after the request's last byte is sampled and
                                                   before the response begins. Fetches before
                                                   the slot return the old entry and later ones
                                                   the new entry. A line reads each entry at most
                                                   once: entries 0 and 1 of every position by
                                                   cycle 90, and entry j + 1 of a channel by
                                                   cycle T(n) + 31 - C, where n is the output at
                                                   which the channel moves to entry j. A write
                                                   whose last byte is sampled after that cycle
                                                   is not seen by the line. Which earlier
                                                   fetches see it is free
Ring table read during a line                      Reads the entry at its own slot, and never
                                                   delays a fetch or an output
Two requests to the node                           The second is answered with status 03 and not
                                                   executed (section 6.3)
Line start during the table preload                The old line aborts as in section 5.2 if it is
                                                   still active. Its fetches in flight are dropped
                                                   and the new line preloads afresh
Line start while a line is running                 Abort as in section 5.2
Write of CONTROL.enable near a line start          A line start in a cycle after the response
                                                   has begun on ``ring_out`` follows the new
                                                   value, and one before the request's last byte
                                                   is sampled follows the old value. In between,
                                                   whether it is taken is free
Counter clear near counted events                  Which events near the clear are counted is free.
                                                   STATUS bit 1 follows the counters that result
Counter read while it counts                       The count when the read is served
Unmapped address while the core is in reset        Status 01 or 02, which one is free
Table access while the core is in reset            Status 01, not executed, read data 0
Request pending at a core reset                    Status 01, or 00 if the access completed before
                                                   the reset, and never replayed. A table write
                                                   may or may not have taken effect, and no other
                                                   entry changes
Request pending at a ring reset                    No response. Executed once or not at all, and
                                                   never after the reset ends
=================================================  ===============================================
