============================================
R27 and R28: the eight-lane derivative rxbf8
============================================

1. Runs
=======

rxbf8 is the frozen RTL at LANES = 8 under the top ``rxbf8``, built with
``make DESIGN=rxbf8`` into ``build/rxbf8`` on its own outline (core 3,435
sites by 611 rows). Its flow is rxbf's, with the outline and the instance
prefix ``u_rxbf.`` from ``flow/design_rxbf8.tcl``, and each cluster's zone
split between its two lanes for the first global placement. The runs are
given in the following table.

=====  ========  ==========================================================
Run    Commit    Build and command
=====  ========  ==========================================================
R27    08dacb0   Main build, ``make DESIGN=rxbf8 finish``, then the sign-off
                 command without DRC, views and record (``--only``)
R28    ea9b1be   Clone, ``make DESIGN=rxbf8 signoff``
=====  ========  ==========================================================

The layout was made once. The later runs rebuilt it from the same netlist
and flow, and every stage's DEF came out byte-identical (the GDS differs only
in its time stamps). Between R28 and R29 only the testbench changed, by two
steps of the resets run that catch two more mutants (``mutants.rst``,
section 5).

2. Floorplan and placement (R27)
================================

The floorplan was judged at placement and global route, with scan flops,
clock gates, 5% OCV and the setup uncertainty in, before routing. The
flow's own figures at each stage are given in the following table, with
rxbf's released layout beside them.

=====================================  ==================  ==================
Stage, flow's estimate                 rxbf8 (R27)         rxbf (R22)
=====================================  ==================  ==================
Placed, ideal clocks: setup / hold     +0.357 / -0.563 ns  +0.631 / -0.568 ns
Clock tree: setup / hold               +0.714 / +0.100 ns  +0.861 / +0.100 ns
Global route: overflow                 1 track, 1 edge     1 track, 1 edge
Routed, extracted: setup / hold        +0.765 / +0.043 ns  +0.871 / +0.044 ns
Detailed-route violations              0                   0
Cells and macros                       2,423,962 um2       2,192,990 um2
=====================================  ==================  ==================

The worst placed path runs inside lane 7, from the first product register to
its accumulator. No band or macro mouth shows up in the congestion report,
whose one overflowed edge lies in the control band east of the middle, and
the placed picture shows the cells spread over the bands with no hole or
pile-up beside the reduction switch's region. Routing therefore started on the first
floorplan. The ECO stage read the routed database and found nothing to fix
(``eco: nothing to fix, the routed design is saved unchanged``), so no
violation was left for it.

The guides put each lane in its half of its cluster's zone for the first
global placement only. After the final placement the share of each lane's
cells in that half (``make DESIGN=rxbf8 lane-zones``) is as follows.

====  =====  =====  =====  =====  =====  =====  =====  =====
Lane  0      1      2      3      4      5      6      7
====  =====  =====  =====  =====  =====  =====  =====  =====
R27   76.7%  55.3%  55.6%  67.8%  71.1%  60.8%  55.2%  75.9%
====  =====  =====  =====  =====  =====  =====  =====  =====

The outer lanes of each pair stay best in their halves. The inner halves,
next to the band's middle, give up cells to the other lane's half, which is
free to take them once the guides are gone. rxbf's four lanes, each with a
whole zone, keep 75.7 to 90.6% on its released layout. ``make guide-case``
runs rxbf8's floorplan with the instance prefix left out, and the flow
stopped with ``guide reduce: *reduce* matches no cell``.

3. Sign-off of the layout (R27, R28)
====================================

R27 ran every check but the DRC, the view comparison and the record, and
ended ``SIGNOFF PARTIAL rxbf8 (not signed off): 28 passed``. A DRC run of its
own on the same GDS passed (main and extra rules, 3,618 s while other runs
shared the machine). R28 ran ``make DESIGN=rxbf8 signoff`` in a clone and
ended as follows.

::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  drc          3 of 3 items passed, 3408 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rxbf8: run once with --record, and commit it
    SIGNOFF FAIL rxbf8 (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults
    own-checks: 5 passed, 0 failed
    check-cases: 5 passed, 0 failed
    check-views: 33 passed, 0 failed
    case-views: refused as expected: FAIL abstract pins: 1 missing (beam_valid)

Every check passed but the record, which needs rxbf8's first recorded run.
R28's 100 figures equal R27's 99, all but the bench's simulation time, with
``drc_violations`` 0 added. The main ones are given in the following
table.

=========================================  ====================
Figure                                     R28
=========================================  ====================
setup slack, worst (func, slow)            +0.704 ns
hold slack, worst (fast)                   +0.028 ns
setup slack, shift (slow)                  +6.826 ns
clock latency / skew (command)             2.071 / 0.457 ns
clock slew at registers (typical)          73.7 ps
static drop, worst rail (VSS)              0.058% (0.70 mV)
power, workload at typical                 62.1 mW
throughput per lane                        4.2531 MS/s
die area                                   3,892,449 um2
cells, size check / synthesized            56,190 / 58,724
mutants caught, all / control              26/30, 20/20
line / branch coverage                     99.75 / 99.46%
=========================================  ====================

The worst setup path is the read of window 0 into its read register, as in
rxbf. The own clock-tree check gave the following figures in ns, the same in
func and shift, over every sink with the ten macro clock pins.

=======  ===========  ==========  ===============  ==========================
Corner   Insertion    Skew        Macro lead       ring_clk insertion / skew
=======  ===========  ==========  ===============  ==========================
slow     2.496        0.466       -0.046 to 0.111  0.620 / 0.027
typical  1.529        0.277       -0.014 to 0.080  0.381 / 0.016
fast     0.980        0.176       -0.003 to 0.065  0.247 / 0.011
=======  ===========  ==========  ===============  ==========================

Hold buffers take 3.66% of the cell area, the eight clk chains hold 2,212
to 2,213 flops and the ring_clk chain 252, and every chain shifts on the
final netlist.

4. Not checked
==============

The DRC ran with the main and extra rules but without the density rules
and fill, and treats the SRAM macros as the kit's black boxes. The
sign-off's RTL comparison settled 72 of 56,089 compare points (the lane
multipliers) by 20,000 random cycles. The macro lead is judged against the
mean of each macro's own registers, as for rxbf. The models cover the
functional mode only.
