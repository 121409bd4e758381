===============================================================================
Arandal-RXBF Integration Notes
===============================================================================

-------------------------------------------------------------------------------
1  Block
-------------------------------------------------------------------------------

``rxbf`` is a hard block of one level, with ten 256x48 SRAM macros and about
45,800 standard cells from the approved list of IHP SG13G2, built with four
lanes (LANES = 4). It sits between the on-die front end, which delivers 32
channels at 34 MS/s, and the envelope and scan-conversion block, and it is
programmed over the chip's register ring. The outline is a rectangle 1.4 times
taller than wide, sized for 52% starting utilization. The first four-lane layout
run (R11) gave a core of 1,562.9 by 2,188.6 um. The RTL was frozen at commit
f1f901f, and the outline frozen with it is a die of 1,583.04 by 2,211.30 um
around a core of 1,562.88 by 2,188.62 um. The LEF abstract of the hand-off
gives every pin position. The ports, the
line protocol and the registers are defined in the Arandal-RXBF Interface, and
the floorplan in the Arandal-RXBF Specification, section 10.

-------------------------------------------------------------------------------
2  Ports and budgets
-------------------------------------------------------------------------------

The port groups, their edges and their budgets are given in the following
table. A budget is the part of the clock period that belongs to the chip
outside the block, counted from the mean arrival of the clock at the block's
registers. Every input is also checked for hold against a minimum delay of 0.

=============================  ======  ==============  ======  ==========  ===========
Ports                          Edge    Clock           Mode    Input (ns)  Output (ns)
=============================  ======  ==============  ======  ==========  ===========
``smp_data``, ``smp_valid``    West    clk             func    2.9
``line_start``                 North   clk             func    3.7
``beam_*``                     East    clk             func                3.3
``ring_in_*``                  East    ring_clk        func    45
``ring_out_*``                 East    ring_clk        func                45
``scan_in``, ``scan_en``       South   clk, ring_clk   shift   8
``scan_out``                   South   clk, ring_clk   shift               8
=============================  ======  ==============  ======  ==========  ===========

Every input is timed with an sg13g2_buf_2 driver and every output with a 20 fF
load. In shift the functional ports are constrained at 16 ns, 40% of the shift
period. ``clk`` and ``rst_n`` enter at mid-height on the east edge, and
``ring_clk``, ``ring_rst_n`` and the ring ports beside them. ``scan_mode`` is on
the south edge and is static.

The envelope block can rely on the fixed output timing of the Interface,
section 5. Output n of a line leaves exactly 4 (L + n) + 16 cycles after its
line start, with no stall. At LANES = 4 one output leaves every 8 cycles and the
depth advances by 2, so the block delivers 17 MS/s, one beam sample for every
second input sample. Depth can be tagged by cycle count as well as by
``beam_depth``.

-------------------------------------------------------------------------------
3  Clocks
-------------------------------------------------------------------------------

The clocks are given in the following table.

============  ========  ========  =========================================
Clock         func      shift     Source
============  ========  ========  =========================================
``clk``       136 MHz   25 MHz    Four times the front end's sample clock
``ring_clk``  10 MHz    25 MHz    The register ring, asynchronous to clk
============  ========  ========  =========================================

The insertion delay of ``clk`` inside the block is at most 3.0 ns and its skew
at most 0.6 ns, at every corner. The front end and the envelope block must be
balanced to the same insertion figure, because the port budgets count from the
mean clock arrival. The timing models of the hand-off carry the measured
insertion delay at each corner. Both clocks must run during a reset.

-------------------------------------------------------------------------------
4  Resets
-------------------------------------------------------------------------------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active low,
asserted asynchronously and released inside the block through two flops of
their own clock, and each must be held low for at least 500 ns with both clocks
running. They may be asserted alone, together or overlapping in any order.

A core reset alone stops the running line, returns CONTROL, the shadow
registers and the counters to their reset values and keeps the tables. The ring
node keeps forwarding and answers requests to the core with status 01 until at
most 16 ``ring_clk`` cycles after ``rst_n`` rises. CONTROL.enable is 0 after a
core reset, so software must set it again before the next line start. A ring
reset alone leaves the core running with its line parameters and drops a
pending request without response. The Interface, section 8, gives the full
behaviour.

-------------------------------------------------------------------------------
5  Register ring
-------------------------------------------------------------------------------

The block is node RING_NODE = 6'h05 of the chip's ring, set by a top-level
parameter. Frames are 8 bytes on consecutive ``ring_clk`` cycles with at least
one idle cycle between frames. The ring master must follow these rules:

* At most one request to this node is in flight. A second one is answered with
  status 03 and not executed.
* Software waits for the response of each request. There is no fixed response
  latency, but without other traffic the response starts within 16
  ``ring_clk`` cycles of the request's last byte.
* Frames not addressed to the node pass through it with a latency of two
  ``ring_clk`` cycles, and wait behind a response in a 16-byte FIFO. A response
  can be held back while the ring carries frames with single idle cycles
  between them, so the traffic must leave longer gaps from time to time.
* After a core reset, the tables keep their contents, but a LO half must be
  written again before the next HI half.

CONFIG (register 0) answers at any time outside a ring reset and reports LANES,
which lets software check the build.

-------------------------------------------------------------------------------
6  Power
-------------------------------------------------------------------------------

The block's supply pins are its vertical TopMetal1 straps, VDD and VSS. The
grid inside uses Metal5 and TopMetal1, and signals use Metal1 to Metal5. The
block draws nothing on TopMetal2, which belongs to the chip. The chip connects
its TopMetal2 grid to the TopMetal1 straps and may route over the block on
TopMetal2 only. The spacing rule of the kit for wide parallel TopMetal2 lines
(TM2.bR) then applies to the chip's own straps.

The static drop limit is 2% of the supply on each rail. At this single level the
whole budget is the block's, and the sign-off record gives the drop measured
with an ideal supply at the TopMetal1 pins. Drops at the chip and block levels
add, so a chip integrator must share the 2% between the chip's grid and the
block, and hold the block's share to the measured figure or tighten its grid.

-------------------------------------------------------------------------------
7  Scan
-------------------------------------------------------------------------------

Scan is full scan with clock gating, in nine chains given in the following
table.

======  ============  ============================================
Chain   Clock         Contents
======  ============  ============================================
0 to 7  ``clk``       Core flops, balanced in length
8       ``ring_clk``  Ring node and the ring side of the crossing
======  ============  ============================================

In the functional mode ``scan_mode`` and ``scan_en`` must be held at 0. In the
shift mode ``scan_mode`` is held at 1, ``scan_en`` enables the shift, and both
clocks run at 25 MHz. ``scan_mode`` also makes each reset act straight from its
pin, past the synchronizers, onto the clear pins of some 30,000 flops. The
block's timing in shift bounds each reset tree by 20 ns and checks neither
recovery nor removal against a clock, so the test program must follow this
protocol, in shift and in capture alike: a reset pin changes only while
``clk`` and ``ring_clk`` are both stopped, and the next clock edge comes no
earlier than 20 ns after the change. Each ``scan_out[k]`` leaves through an AND gate with ``scan_mode``, so the
scan outputs are 0 in functional use, also during and after a reset, although
every chain ends on a flop without reset. The chains contain no lockup latch,
since the approved list has none, so the chip must not join chain 8 to a chain
on ``clk`` without a lockup element of its own. The chain lengths are set when
the chains are stitched and are listed in the sign-off record. In run R12 the
chains on ``clk`` held 1975 or 1976 flops and chain 8 held 252.

-------------------------------------------------------------------------------
8  Hand-off
-------------------------------------------------------------------------------

The hand-off contains the views in the following table. The Makefile builds
every one of them from a clean checkout.

================  =====================================================
View              Content
================  =====================================================
GDS               Full layout, no TopMetal2 shape
LEF abstract      Outline, pins, obstructions, supply pins on TopMetal1
Timing models     Liberty at slow_1p08V_125C and fast_1p32V_m40C
Netlist           Final routed netlist with the scan chains
Constraints       SDC for func and shift
Parasitics        SPEF of the routed block
Sign-off record   The sign-off report and the runs, including any miss
================  =====================================================

Until the block signs off, the README and the sign-off record list every
target that is still missed, with its best figure, and the hand-off is then
built from the best routed database.
