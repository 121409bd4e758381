===============================================================================
Arandal-RXBF Integration Notes
===============================================================================

-------------------------------------------------------------------------------
1  Block
-------------------------------------------------------------------------------

``rxbf`` is the 32-channel receive beamformer of the chip, a hard block of one
level built flat on IHP SG13G2 with the approved cell list and ten
RM_IHPSG13_1P_256x48_c2_bm_bist macros, at four lanes (LANES = 4). It sits
between the on-die front end, which delivers 32 channels of 12-bit samples at
34 MS/s, and the envelope and scan-conversion block, which takes one 24-bit
beam sample every 8 ``clk`` cycles (17 MS/s). It is programmed over the chip's
register ring on its own clock. The ports, the line protocol, the registers
and the arithmetic are defined in the Arandal-RXBF Interface, and the design
behind them in the Arandal-RXBF Specification.

The eight-lane derivative ``rxbf8`` is the same RTL at LANES = 8 under a top
of its own with rxbf's ports. It delivers one beam sample every 4 ``clk``
cycles, one for each input sample (34 MS/s). Its port budgets, clocks, resets,
programming and test protocol are rxbf's, and the sections below add its
figures where they differ.

From release 3.0 rxbf's layout serves two speed grades. As ``rxbf`` it runs
``clk`` at 136 MHz, and as ``rxbf160`` at 160 MHz for a front end that
samples at 40 MS/s (20 MS/s of beam samples). The block, its views and its
pins are the same in both grades. Only the functional constraints differ
(section 14). Release 3.1 adds a channel mask register to both designs, made
as an ECO on the layouts of release 3.0 (section 15).

The figures in these notes come from release 1.2, whose layouts carry spare
cells (section 11): rxbf's from run R36 and rxbf8's from run R37, the
recorded whole sign-off runs of that release, unless a section names another
run. The views are built by ``make handoff`` (section 10).

-------------------------------------------------------------------------------
2  Outline and pins
-------------------------------------------------------------------------------

The block is a rectangle of 1,583.04 by 2,211.30 um (3.50 mm2) with its origin
at the lower left corner. The core inside it is 1,562.88 by 2,188.62 um. The
macros stand in a column along the west edge, and the logic bands lie between
the macro pairs and east of the column (Specification, section 10).

The pins are given by edge in the following table. Positions are the pin
centres along the edge, in um from the lower left corner, as the LEF abstract
gives them.

==========  ======  =========  =============================================  ================
Edge        Layer   Direction  Ports                                          Span (um)
==========  ======  =========  =============================================  ================
West        Metal3  in         ``smp_data[383:0]``                            y 14.28 to 2197.02
West        Metal3  in         ``smp_valid``                                  y 1105.86
North       Metal4  in         ``line_start``                                 x 1119.84
East        Metal3  out        ``beam_data[23:0]``                            y 945.84 to 1037.82
East        Metal3  out        ``beam_valid``                                 y 1041.60
East        Metal3  out        ``beam_depth[12:0]``                           y 1045.80 to 1093.68
East        Metal3  in         ``clk``                                        y 1105.86
East        Metal3  in         ``rst_n``                                      y 1117.62
East        Metal3  in         ``ring_in_data[7:0]``, ``ring_in_valid``       y 1129.80 to 1161.72
East        Metal3  in         ``ring_clk``                                   y 1165.50
East        Metal3  in         ``ring_rst_n``                                 y 1169.70
East        Metal3  out        ``ring_out_data[7:0]``, ``ring_out_valid``     y 1173.48 to 1205.82
South       Metal4  in         ``scan_in[8:0]``                               x 104.64 to 1548.96
South       Metal4  out        ``scan_out[8:0]``                              x 110.88 to 1555.20
South       Metal4  in         ``scan_en``                                    x 788.64
South       Metal4  in         ``scan_mode``                                  x 794.40
==========  ======  =========  =============================================  ================

The sample bus is spread over the whole west edge, channel by channel in the
order of the sample windows, so that each window takes its channels straight
from the edge. Each scan chain has its input and output pins side by side, in
the eighth of the south edge that its stripe of flops occupies, and chain 8
near the east end.

rxbf8 is a rectangle of 1,668.96 by 2,332.26 um (3.89 mm2), with a core of
1,648.80 by 2,309.58 um and the same column and bands (Specification,
section 10.4). Its pins are given in the following table, read from its LEF
abstract in the same way.

==========  ======  =========  =============================================  ================
Edge        Layer   Direction  Ports                                          Span (um)
==========  ======  =========  =============================================  ================
West        Metal3  in         ``smp_data[383:0]``                            y 14.28 to 2317.98
West        Metal3  in         ``smp_valid``                                  y 1166.34
North       Metal4  in         ``line_start``                                 x 1162.56
East        Metal3  out        ``beam_data[23:0]``                            y 1006.32 to 1098.30
East        Metal3  out        ``beam_valid``                                 y 1102.08
East        Metal3  out        ``beam_depth[12:0]``                           y 1106.28 to 1154.16
East        Metal3  in         ``clk``                                        y 1166.34
East        Metal3  in         ``rst_n``                                      y 1178.10
East        Metal3  in         ``ring_in_data[7:0]``, ``ring_in_valid``       y 1190.28 to 1222.20
East        Metal3  in         ``ring_clk``                                   y 1225.98
East        Metal3  in         ``ring_rst_n``                                 y 1230.18
East        Metal3  out        ``ring_out_data[7:0]``, ``ring_out_valid``     y 1233.96 to 1266.30
South       Metal4  in         ``scan_in[8:0]``                               x 109.92 to 1634.88
South       Metal4  out        ``scan_out[8:0]``                              x 116.16 to 1641.12
South       Metal4  in         ``scan_en``                                    x 831.36
South       Metal4  in         ``scan_mode``                                  x 837.60
==========  ======  =========  =============================================  ================

Every group keeps rxbf's edge, layer, direction and order. Only the positions
differ, because the outline is larger. The sample pins spread over the taller
west edge at a pitch of 6.0 um instead of 5.7 um. The east pins keep their
pitch and their offsets from ``clk``, which stays at mid-height, so the whole
group sits 60.48 um higher. ``line_start`` stays above the middle of the east
region, 42.72 um further east, and the scan pins keep their places in the
eighths and the middle of the wider south edge.

-------------------------------------------------------------------------------
3  Port budgets
-------------------------------------------------------------------------------

The port groups and their budgets are given in the following table. A budget
is the part of the clock period that belongs to the chip outside the block,
counted from the mean arrival of the clock at the block's registers. Every
input is also checked for hold against a minimum delay of 0.

=============================  ==============  ======  ==========  ===========
Ports                          Clock           Mode    Input (ns)  Output (ns)
=============================  ==============  ======  ==========  ===========
``smp_data``, ``smp_valid``    clk             func    2.9
``line_start``                 clk             func    3.7
``beam_*``                     clk             func                3.3
``ring_in_*``                  ring_clk        func    45
``ring_out_*``                 ring_clk        func                45
``scan_in``, ``scan_en``       clk, ring_clk   shift   8
``scan_out``                   clk, ring_clk   shift               8
=============================  ==============  ======  ==========  ===========

Every input is timed with an sg13g2_buf_2 driver and every output with a 20 fF
load. In shift the functional ports are constrained at 16 ns, 40% of the shift
period. ``scan_mode`` is static in every mode.

-------------------------------------------------------------------------------
4  Clocks
-------------------------------------------------------------------------------

The clocks are given in the following table.

============  ========  ========  =========================================
Clock         func      shift     Source
============  ========  ========  =========================================
``clk``       136 MHz   25 MHz    Four times the front end's sample clock
``ring_clk``  10 MHz    25 MHz    The register ring, asynchronous to clk
============  ========  ========  =========================================

The port budgets count from the mean clock arrival at the block's registers,
so the chip must balance the front end's and the envelope block's clocks to
the block's insertion delay. The timing models carry that delay at each
corner, given in the following table.

==========  ==================  =================  ===================
Corner      ``clk`` insertion   ``ring_clk``       Models
==========  ==================  =================  ===================
slow        1.679 to 1.939 ns   0.417 to 0.448 ns  slow_1p08V_125C
typical     1.033 to 1.190 ns   0.260 to 0.279 ns  typ_1p20V_25C
fast        0.674 to 0.787 ns   0.173 to 0.186 ns  fast_1p32V_m40C
==========  ==================  =================  ===================

The figures are the range of the model's insertion delay over the clock's
registers at zero input slew. The setup, hold and clock-to-output arcs of the
models already contain the tree, so the insertion delay serves the chip's
clock balancing only.

rxbf8's models carry the insertion delays given in the following table, read
the same way from the rising arcs of the minimum and maximum clock tree paths
at the first input slew index (0 ns).

==========  ==================  =================  ===================
Corner      ``clk`` insertion   ``ring_clk``       Models
==========  ==================  =================  ===================
slow        1.668 to 2.037 ns   0.430 to 0.475 ns  slow_1p08V_125C
typical     1.036 to 1.267 ns   0.267 to 0.296 ns  typ_1p20V_25C
fast        0.681 to 0.827 ns   0.177 to 0.198 ns  fast_1p32V_m40C
==========  ==================  =================  ===================

The block's own check of the tree (run record "Clock tree at the corner
parasitics") holds every sink, the ten macro clock pins included, to an
insertion delay of 3.0 ns and a skew of 0.6 ns at every corner and mode.
In run R36 it measured rxbf's ``clk`` at 2.104, 1.291 and 0.850 ns of
insertion and 0.243, 0.148 and 0.105 ns of skew at slow, typical and fast,
and in run R37 rxbf8's at 2.219, 1.378 and 0.896 ns of insertion and 0.355,
0.217 and 0.133 ns of skew. Both clocks must run during a reset.

-------------------------------------------------------------------------------
5  Resets
-------------------------------------------------------------------------------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active
low, asserted asynchronously and released inside the block through two flops
of their own clock. Each must be held low for at least 500 ns with both
clocks running. They may be asserted alone, together or overlapping in any
order, and the chip's power-on sequence needs nothing beyond that: assert
both, start both clocks, release both after 500 ns.

A core reset alone stops the running line, returns CONTROL, the shadow
registers and the counters to their reset values and keeps the tables. The
ring node keeps forwarding and answers requests to the core with status 01
until at most 16 ``ring_clk`` cycles after ``rst_n`` rises. CONTROL.enable is
0 after a core reset, so software must set it again before the next line
start. A ring reset alone leaves the core running with its line parameters
and drops a pending request without response. The Interface, section 8,
gives the full behaviour.

-------------------------------------------------------------------------------
6  Programming over the ring
-------------------------------------------------------------------------------

The block is node RING_NODE = 6'h05 of the chip's ring, set by a top-level
parameter. Frames are 8 bytes on consecutive ``ring_clk`` cycles with at least
one idle cycle between frames. At most one request to the node may be in
flight, and software waits for the response of each request, which starts
within 16 ``ring_clk`` cycles of the request's last byte when the ring is
otherwise idle. A response is sent only once its access is done.

A line is programmed in the following order:

#. Read CONFIG, which answers even during a core reset and gives LANES.
#. Write each table entry that changes, its LO half and then its HI half.
   The HI write stores the whole entry from the last LO write of either
   table, so the two writes of one entry must not be split by a write to the
   other table. After a core reset a LO write must come before the next HI
   write.
#. Write the shadow registers LINE_LENGTH, LINE_LATENCY, APERTURE_OFFSET and
   OUTPUT_SHIFT, and from release 3.1 CHANNEL_MASK where channels must be
   left out.
#. Write CONTROL with enable = 1.
#. Start the line with ``line_start``.

A shadow register reaches a line only in its cycle 0: a write whose response
has begun before the line start reaches that line. A table write takes effect
whole at one table slot, and a line started after the write's response has
begun sees the new entry in every fetch. A table written while a line runs
changes the entry for some fetches of that line and not others, so tables are
rewritten between lines (STATUS bit 0 = 0). Frames for other nodes pass with a
latency of two ``ring_clk`` cycles and wait behind a response in a 16-byte
FIFO, so a ring that carries frames with single idle cycles between them must
leave longer gaps from time to time.

-------------------------------------------------------------------------------
7  Line protocol and output timing
-------------------------------------------------------------------------------

A line starts when ``line_start`` is 1 while CONTROL.enable is 1, in the
cycle that also carries sample 0. Sample s is expected in cycle 4s of the line
with ``smp_valid`` = 1. The output at depth n leaves in cycle

    T(n) = 4 (L + n) + 16

of its line with ``beam_valid`` = 1 and ``beam_depth`` = n, for n = 0, 2,
4 ... below the line length N. Outputs leave every 8 cycles, in order of
depth, with no stall, so the envelope block can tag depth by cycle count as
well as by ``beam_depth``. The first output of a valid program (Interface,
section 4.7) leaves between cycles 144 and 1036. A line start while a line is still active aborts it: the old line's
output in the new line's cycle 0 still leaves and no later one does. Line
starts T(0) + 4N cycles apart lose no output. In rxbf8 the outputs leave every
4 cycles, for n = 0, 1, 2 ... below N, with the same T(n).

-------------------------------------------------------------------------------
8  Power
-------------------------------------------------------------------------------

The block's supply pins are its vertical TopMetal1 straps, VDD and VSS, at
1.2 V. The grid inside uses Metal5 and TopMetal1, and signals use Metal1 to
Metal5. The block draws nothing on TopMetal2, which belongs to the chip. The
chip connects its TopMetal2 grid to the TopMetal1 straps and may route over
the block on TopMetal2 only. Its TopMetal2 lines over the block follow the
kit's spacing rule for wide lines (TM2.bR): 5 um between lines where one is
wider than 5 um and they run side by side for more than 50 um, in straps and
rings too.

The block's operating power is the sign-off's power analysis at the typical
corner over the beamforming lines of the testbench's workload run, from its
first line start to its last output, with the table loads over the ring
before them left out. In release 2.0 rxbf draws 86.5 mW there, an average of
72 mA from the 1.2 V supply (run R53). Its static drop inside the block at
that power, fed at the TopMetal1 pins as an ideal supply, is 0.69 mV on the
worse rail, 0.058% of the supply. The chip's limit of 2% static drop per
rail is shared between the chip's grid and the block, since their drops add.
The block uses 2.9% of that budget, so the chip's grid may drop up to 1.94%
at the block's pins. rxbf8 draws 114.8 mW (about 96 mA), and its worse rail
drops 0.68 mV (0.057%), 2.8% of the shared budget (run R54).

The average over the whole workload run, table loads included, is the
figure that releases 1.0 to 1.3 gave: rxbf 50.7, 54.2 and 54.1 mW and rxbf8
62.1, 66.4 and 66.3 mW. For release 2.0 it is 37.6 mW for rxbf and 48.0 mW
for rxbf8. Only these whole-run figures compare with the earlier releases.
Release 1.3 drew 101.4 mW (rxbf) and 132.2 mW (rxbf8) over the beamforming
lines. The clock gates of release 2.0 and their effect by unit are given in
the Specification, section 15.

-------------------------------------------------------------------------------
9  Test
-------------------------------------------------------------------------------

Scan is full scan with clock gating, in nine chains given in the following
table with their lengths in release 3.0 (runs R62 and R63), spare flops
included. Releases 1.2 to 2.0 had 2,017 to 2,018 flops in each ``clk``
chain of rxbf and 2,267 to 2,268 in rxbf8's.

======  ============  ============================================  ==========  ==========
Chain   Clock         Contents                                      rxbf        rxbf8
======  ============  ============================================  ==========  ==========
0 to 7  ``clk``       Core flops, by stripes from west to east      2027, 2028  2287, 2288
8       ``ring_clk``  Ring node and the ring side of the crossing   254         254
======  ============  ============================================  ==========  ==========

``scan_mode`` is static: 0 in functional use and 1 throughout test, in shift
and in capture. ``scan_en`` enables the shift and is timed against both
clocks with an 8 ns budget. Both clocks shift at 25 MHz. ``scan_mode`` opens
the clock gates' test path and makes each reset act straight from its pin,
past the synchronizers, onto the clear pins of every flop that has one. The
block's timing in shift bounds each reset tree by 20 ns and checks neither recovery
nor removal against a clock, so the test program must follow this protocol,
in shift and in capture alike: a reset pin changes only while ``clk`` and
``ring_clk`` are both stopped, and the next clock edge comes no earlier than
20 ns after the change.

Each ``scan_out[k]`` leaves through an AND gate with ``scan_mode``, so the
scan outputs are 0 in functional use, also during and after a reset,
although every chain ends on a flop without reset. The chains contain no
lockup latch, since the approved list has none, so the chip must not join
chain 8 to a chain on ``clk`` without a lockup element of its own.

-------------------------------------------------------------------------------
10  Hand-off views
-------------------------------------------------------------------------------

``make handoff`` builds the views from the finished layout that the sign-off
signs off, into ``build/handoff``, and ``make signoff`` builds them before it
runs the sign-off. The abstract, the three timing models and the spare map
are also kept in the repository's ``views`` folder, and every sign-off run
shows them equal to the views just built. ``make check-views`` reads them back against the final
netlist and the layout's own port timing at each corner. The views are given
in the following table.

=========================================  ==============================================
File in ``build/handoff``                  Content
=========================================  ==============================================
``rxbf.gds``                               Layout streamed and merged with the cell and
                                           macro layouts, no TopMetal2 shape
``rxbf.lef``                               Abstract: outline, pins, supply pins on
                                           TopMetal1, Metal1 to TopMetal1 obstructed
``rxbf_slow_1p08V_125C.lib``               Timing model at slow, maximum RC
``rxbf_typ_1p20V_25C.lib``                 Timing model at typical, nominal RC
``rxbf_fast_1p32V_m40C.lib``               Timing model at fast, minimum RC
``rxbf.v``                                 Final netlist for timing
``rxbf_pg.v``                              Final netlist with supply connections
``rxbf_slow_1p08V_125C.spef``              Parasitics at maximum RC
``rxbf_typ_1p20V_25C.spef``                Parasitics at nominal RC
``rxbf_fast_1p32V_m40C.spef``              Parasitics at minimum RC
``rxbf_func.sdc``, ``rxbf_shift.sdc``      Constraints of each mode as the timer reads
                                           them, clocks propagated
``rxbf160_func.sdc``                       Functional constraints of the 160 MHz grade
                                           as the timer reads them (section 14)
``rxbf_spares.csv``                        Spare cells with their places, groups and
                                           clocks (section 11)
=========================================  ==============================================

``make DESIGN=rxbf8 handoff`` builds rxbf8's views from its finished layout
into ``build/rxbf8/handoff``, under the same names with ``rxbf8`` in place of
``rxbf`` (``rxbf8.gds``, ``rxbf8.lef``, ``rxbf8_<corner>.lib`` and so on).
The ``views`` folder keeps ``rxbf8.lef``, ``rxbf8_<corner>.lib`` for the
three corners and ``rxbf8_spares.csv``. Both designs' views were built from
the layouts of release 1.2, and ``make check-views`` passed on them. In R36
and R37 the sign-off found them equal to the views that it rebuilt from
nothing, and the GDS passed the kit's DRC with no marker.

The views have the following limits:

* The parasitics come from one extraction of the finished layout with the
  flow's extraction rules for IHP SG13G2, which is nominal. The maximum-RC
  file scales every capacitance by 1.12 and the minimum-RC file by 0.88, as
  the sign-off's corners do, and both keep the nominal resistance.
* The SRAM macro's fast view is characterised at 1.32 V and -55 C and serves
  the -40 C corner, since the kit ships no other. The fast model and the
  block's hold figures rest on it.
* The models cover the functional mode. Timing exceptions given with
  ``-through`` or ``-to`` are left out of them, so paths under those
  exceptions are modelled tighter than the layout times them. A model of the
  shift mode would add setup and hold at ``scan_in`` and ``scan_en`` and
  clock-to-output at ``scan_out`` at 25 MHz on both clocks, so that the chip
  could time its chain joins and its ``scan_en`` distribution. None is built,
  and the chip's scan timing rests on the budgets of section 3.
* The constraint files are written from a session at the slow corner.
* The GDS carries no metal or active fill, and the kit's density rules were
  not run on it. The chip's fill step must cover the block.
* The netlist with supply connections has not been through an LVS of its
  own. The sign-off's LVS compares the GDS with the layout database.

-------------------------------------------------------------------------------
11  Spare cells
-------------------------------------------------------------------------------

From release 1.2 both designs carry groups of spare cells on a grid of about
120 um over their logic, so that a fix after the base masks can be made in
metal alone. A group holds two scan flops with reset, sixteen gates, one
antenna diode and its tie cells, and no logic cell may lie more than 100 um
from a group (Specification, section 12). Every spare instance stands at the
top level of the block with a name that starts with ``spare_gNNN_``, NNN
being the group number. The counts of release 1.2 are given in the following
table.

==============================  ==========  ==========
Item                            rxbf        rxbf8
==============================  ==========  ==========
Groups                          194         221
Spare cells                     4,656       5,304
Spare flops on ``clk``          386         440
Spare flops on ``ring_clk``     2           2
==============================  ==========  ==========

``make handoff`` writes a spare map of each design from its finished layout,
``rxbf_spares.csv`` and ``rxbf8_spares.csv``, for the scripts of a
metal-only fix, and the repository's ``views`` folder keeps a copy. The map
has a comment line that names its source, a header line and one line for
each spare cell, ordered by group, with
the columns given in the following table.

=============  ==============================================================
Column         Content
=============  ==============================================================
``instance``   Instance name, such as ``spare_g012_nand2_3``
``cell``       Cell name, such as ``sg13g2_nand2_1``
``x_um``       x of the cell's lower left corner, in um from the block's origin
``y_um``       y of the cell's lower left corner, in um from the block's origin
``group``      Group number, without leading zeros
``clock``      Clock port of a spare flop or branch gate (``clk`` or
               ``ring_clk``), empty for other cells
``branch``     Branch gate of a spare flop, and of the gate and ties of that
               branch, empty for other cells (from release 2.0)
``used``       ``yes`` for a spare that a metal-only change has taken, from the
               design's patch list, and for the gate and tie-high of a branch
               that it turns on, empty otherwise
=============  ==============================================================

The spare flops are scan flops and take part in test like every other flop.
The flops of one group, the group nearest the ring node, are clocked by
``ring_clk``, reset by the ring reset ``ring_rst_n_s`` and stitched into
chain 8. All other spare flops are clocked from ``clk``, reset by the core
reset ``core_rst_n`` and stitched into chains 0 to 7. Every spare flop takes
its scan enable from ``scan_en``, and its D pin is tied low, so it captures
0. The chain lengths of section 9 include them.

From release 2.0 the spare flops of each logic area stand behind one branch
gate, ``spare_branch_<area>_gate`` (``strip``, ``east``, ``band0`` to
``band4`` from south to north, and ``ring`` for the ring group). Its enable
is held low by the tie-low ``spare_branch_<area>_tielo``, so in functional
mode the branch takes no clock, and its test enable is ``scan_en``, so the
flops shift. The tie-high ``spare_branch_<area>_tiehi`` stands beside the
gate with its output open. The spare flops end their chains (Specification,
section 15.3).

A metal-only fix may use the spares as follows:

* A gate is used by moving the inputs that the fix needs off their tie onto
  the fix's nets and connecting its output to the fix's net. Its other inputs
  stay on the tie.
* A flop is used by rewiring D and its outputs only. D moves from its tie to
  the fix's logic and Q (or the open Q_N) gains the fix's loads, while its
  clock, reset, scan enable and chain link stay. From release 2.0 the same
  patch list also moves the enable of the flop's branch gate from its
  tie-low's net to the tie-high beside it, which turns on the whole branch.
  The list's format is given in Patch lists for metal-only changes,
  sections 1 and 2.
* The diode can be connected to a net of the fix that breaks an antenna rule.
* No cell is added, resized or moved, so the layout below Metal1 does not
  change. The ECO's frozen check holds the base layers with no exception.

-------------------------------------------------------------------------------
12  Release 1.3
-------------------------------------------------------------------------------

Release 1.3 gives STATUS bit 1 the error flag (Interface, section 7.2) and is
made on the masks of release 1.2 by rewiring spare cells (Specification,
section 14). The outline, pins, abstract, clock tree, scan chains, supply
grid and every cell with its place are those of release 1.2. Only Metal1,
Via1, Metal2, Via2 and Metal3 change, as ``rxbf_masks.txt`` and
``rxbf8_masks.txt`` list from a comparison of the two streams layer by
layer, so a chip that has taken release 1.2 takes 1.3 by those five masks.
The timing models are renewed and differ from those of release 1.2 in the
fifth decimal of a few arcs. The spare maps mark the used cells, which are
given in the following table.

=======  ================================================================  =====
Design   Used spares                                                       Count
=======  ================================================================  =====
rxbf     ``spare_g077_flop0``, ``nand2_0``, ``nor2_0`` to ``nor2_3``       6
rxbf8    ``spare_g095_flop0``, ``nand2_3``, ``nor2_0`` to ``nor2_2``,      7
         ``a21oi_0``, and ``spare_g096_inv_0``
=======  ================================================================  =====

The flag's flop is a spare on ``clk`` with the core reset, in the chain of
its group, so the chain lengths of section 9 are unchanged. Software that
polled VALID_ERROR_COUNT and POSITION_ERROR_COUNT may read STATUS instead;
bit 1 was 0 in earlier releases.

-------------------------------------------------------------------------------
13  Release 2.0
-------------------------------------------------------------------------------

Release 2.0 is a new mask set for both designs, with clock gating that
lowers the operating power (Specification, section 15). The function at the
ports, the register map, the line protocol, the outline, the pins and their
shapes, the supply straps and the nine scan chains with their lengths are
those of release 1.3. Every layer changes, and the abstract changes only in
its obstructions and the pins' antenna figures. The timing models are
rebuilt and must be read again. The spare map gains the ``branch`` column
(section 11), and a metal-only change of release 2.0 that uses a spare flop
turns on its branch as section 11 describes. No list of changed masks is
made, since release 2.0 does not start from the masks of release 1.3.

The block's power is now given as the operating power over the
beamforming lines of the workload (section 8). The figures that releases
1.0 to 1.3 gave (50.7, 54.2 and 54.1 mW for rxbf) are averages over the
whole workload run, table loads included, and compare only with the
whole-run figures of section 8.

-------------------------------------------------------------------------------
14  Release 3.0 and the speed grades
-------------------------------------------------------------------------------

Release 3.0 is a new mask set for rxbf, closed at 160 MHz on the slow corner
so that one layout serves both grades (Specification, section 16). The
ports, the register map, the line protocol, the outline, the pins and the
supply straps are those of release 2.0. The nine scan chains stay, and each
``clk`` chain holds ten more flops in rxbf and twenty more in rxbf8 (section
9). The function at the ports is
the same in every cycle, and the read-to-output latency stays 10 + C cycles. rxbf8 shares the RTL, so it is
rebuilt on release 2.0's constraints, flow and outline as its own release
3.0 at 136 MHz. Every layer of both designs changes, and both designs'
timing models must be read again.

The chip picks the grade by its ``clk`` frequency and reads the matching
functional constraints, as given in the following table. The shift
constraints and the timing models are shared, since the models' arcs do not
depend on the period (a model written with the 160 MHz constraints equals
the one written with the 136 MHz file).

=========  ========  =================================  =======================
Grade      ``clk``   Functional constraints             Shift constraints
=========  ========  =================================  =======================
rxbf       136 MHz   ``rxbf_func.sdc``                  ``rxbf_shift.sdc``
rxbf160    160 MHz   ``rxbf160_func.sdc``               ``rxbf_shift.sdc``
rxbf8      136 MHz   ``rxbf8_func.sdc``                 ``rxbf8_shift.sdc``
=========  ========  =================================  =======================

At 160 MHz the port budgets keep their values in ns (section 3), since the
neighbours' delays are their own clock-to-output and wire. The one-period
bounds on both reset inputs and on the crossings between ``clk`` and
``ring_clk`` become 6.25 ns, and the scan ports in functional use take
2.5 ns, 40% of the period. The throughput at 160 MHz is exactly 5.0 MS/s
for each lane, one output every 8 cycles, so the line protocol must not
stall the block.

The insertion delays that release 3.0's models carry, read as in section 4
from the views in the ``views`` folder, are given in the following table.

==========  ========  ==================  =================
Design      Corner    ``clk`` insertion   ``ring_clk``
==========  ========  ==================  =================
rxbf        slow      1.670 to 2.039 ns   0.460 to 0.500 ns
rxbf        typical   1.032 to 1.268 ns   0.287 to 0.313 ns
rxbf        fast      0.684 to 0.842 ns   0.190 to 0.207 ns
rxbf8       slow      1.703 to 2.108 ns   0.462 to 0.501 ns
rxbf8       typical   1.052 to 1.282 ns   0.288 to 0.313 ns
rxbf8       fast      0.681 to 0.818 ns   0.190 to 0.208 ns
==========  ========  ==================  =================

In rxbf each macro is now clocked from the tree beside the clock gate of
its own read registers, a little ahead of them, so the macros' clock pins
are no longer balanced to the registers' mean (Specification, section 16).
The chip sees no difference, since the macros are inside the block's
models.

-------------------------------------------------------------------------------
15  Release 3.1 and the channel mask
-------------------------------------------------------------------------------

Release 3.1 adds CHANNEL_MASK to both designs, a shadow register at 16'h0006
that leaves chosen channels out of the beam sum (Interface, sections 4.5, 7.1
and 7.2). A line that starts while bit c is 1 leaves channel c out of every
one of its outputs. The register is 0 after a core reset and keeps its value
through a ring reset alone. A channel that has failed or is too noisy is
therefore muted by one write, where release 3.0 needed its apodization entries
rewritten before every line with a new aperture offset. With the register at
0 the block behaves at every port as release 3.0 in every cycle, except that
the ring answers 16'h0006 with status 00 and the register's value, where
release 3.0 answers status 02. Software can read 16'h0006 outside a core
reset to learn which release it drives. The port budgets, clocks, resets,
line protocol, throughput and read-to-output latency of release 3.0 hold in
both grades and in rxbf8, and so do the power goals (93.0 mW for rxbf,
109.4 mW for rxbf160 and 124.0 mW for rxbf8).

The change is made as an ECO on release 3.0's layouts (Specification, section
17). The placement, the clock tree and most of the wiring of release 3.0 are
kept, but the new cells stand in free sites and are wired on Metal1 to
Metal5. A chip that has taken release 3.0 therefore takes release 3.1 as a
new mask set from the base layer up. The layer comparison of each design's
GDS with release 3.0's (``rxbf_masks.txt`` among the views) finds 14 masks
changed in both designs: Activ, GatPoly, NWell, pSD, Cont, Metal1 to Metal5
and Via1 to Via4. TopVia1 and TopMetal1, which carry the supply grid, are
unchanged. The outline,
the pins and their shapes, the supply straps and the spare cells are those of
release 3.0, and no spare is used. Chains 0 to 7 share the new flops (68 in
rxbf and 72 in rxbf8) and still differ by at most one flop, while chain 8 is
unchanged. The test program must take the chain lengths of release 3.1 from
its netlist, since section 9 gives those of release 3.0.

The views of release 3.1 carry the names of section 10 and are built from the
ECO's layout into ``build/mask/handoff`` (``build/rxbf8/mask/handoff`` for
rxbf8). The ``views`` folder keeps their abstracts, timing models, spare
maps and mask comparisons in ``views/mask``. How each view compares with release 3.0 is given in
the following table.

=================  =================================================
View               Release 3.1 against release 3.0
=================  =================================================
GDS                New on 14 masks, TopVia1 and TopMetal1 unchanged
LEF abstract       Rebuilt, with pins checked equal to release 3.0's
Timing models      Rebuilt at every corner, to be read again
Netlists           New, with the mask registers and their logic
Parasitics (SPEF)  New at every corner
Constraints (SDC)  Unchanged, the files of each grade in section 14
Spare map          The same cells at the same places, none used
=================  =================================================

The insertion delays of section 14 must be read again from the new models for
the chip's clock balancing. The views of release 3.0 stay valid for release
3.0 silicon only, and a chip that takes release 3.1 must use those of release
3.1 throughout.
