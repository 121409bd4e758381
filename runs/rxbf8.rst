========================================================
R27 to R31: the eight-lane derivative rxbf8, release 1.1
========================================================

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
R29    0bc6172   Fresh clone, empty HOME, ``make DESIGN=rxbf8 signoff
                 SIGNOFF_FLAGS=--record`` as one command
R30    da712d2   R29's build, ``signoff run signoff/rxbf8.toml --release``
R31    da712d2   Main build, ``make signoff``: rxbf after the changes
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
cells, size check / synth., macros aside   56,190 / 58,714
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

4. Record and release 1.1 (R29, R30)
====================================

R29 cloned commit 0bc6172 into an empty folder and ran ``make DESIGN=rxbf8
signoff SIGNOFF_FLAGS=--record`` as one command with an empty HOME and eight
threads. It rebuilt the approved views, synthesis, every layout stage, the
GDS and the hand-off views from nothing, took 50 minutes, and ended as
follows.

::

    PASS  bench        16 of 16 items passed, 91 s
    PASS  mutants      2 of 2 items passed, 1170 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  drc          3 of 3 items passed, 2782 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxbf8: 30 passed; not applicable: frozen, levels, faults, record
    own-checks: 5 passed, 0 failed
    check-cases: 5 passed, 0 failed
    check-views: 33 passed, 0 failed
    case-views: refused as expected: FAIL abstract pins: 1 missing (beam_valid)
    check_placed: 10 macros legal, every supply pin on a connected grid
    check_floorplan: 19 passed, 0 failed

Its figures equal R28's, all but the mutants, which the two new steps of the
resets run raised from 26 to 28 of 30 (20 of 20 in control logic both
times), and the bench's simulation time. The record added rxbf8's 19 rows
to ``runs/signoff.csv`` and left rxbf's rows as they were. Commit da712d2
adds that file to 0bc6172 and otherwise changes documents only.

The sign-off command refuses ``--release`` together with ``--record``, so
R30 ran the release on R29's build, brought to da712d2, holding its figures
to the record that R29 had written.

::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  drc          3 of 3 items passed, 797 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 957 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rxbf8: 31 passed; not applicable: frozen, levels, faults

R30 took 16 minutes. Its report marks the run as a release, and its record
check held all 21 items to R29's figures. A release of a block over 10,000
cells leaves the kit's extra DRC rules out; R28 and R29 ran them and found
no marker. Commit da712d2 is release 1.1: rxbf 1.0 unchanged and rxbf8 1.0
added.

The continuous integration's ``make test`` ran once through ``.ci/run`` in a
fresh clone of commit 848c4aa (later commits up to da712d2 change documents
and the record only) with an empty HOME and four threads, while R28 shared
the machine. It passed 16 of 16 steps in 20 minutes 18 seconds, rxbf8's bench,
flow through placement, placed-design and floorplan checks and their case,
equivalence, early sign-off and the guide case among them.

5. rxbf after the changes (R31)
===============================

R31 ran ``make signoff`` for rxbf in the main build at commit da712d2, after
every change made for rxbf8. Synthesis gave the byte-identical netlist, every
layout stage's DEF equalled the released one, and the hand-off views equalled
the committed ones. It took 37 minutes and ended as follows.

::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  drc          3 of 3 items passed, 2192 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rxbf: 31 passed; not applicable: frozen, levels, faults
    own-checks: 5 passed, 0 failed
    check-cases: 5 passed, 0 failed
    check-views: 33 passed, 0 failed
    case-views: refused as expected: FAIL abstract pins: 1 missing (beam_valid)
    check_placed: 10 macros legal, every supply pin on a connected grid
    check_floorplan: 19 passed, 0 failed

Its 100 figures equal R24's, all but the bench's simulation time (15.5 s
against 15.0 s), and its record check held rxbf's 21 items to the rows that
R24 and R25 wrote. The own clock-tree check gave R24's figures at every
corner and mode (2.082 ns insertion and 0.268 ns skew at slow). rxbf's
mutant score stayed at 28 of 30 and 19 of 20 with the new resets steps.

6. Not checked
==============

The DRC ran with the main and extra rules but without the density rules
and fill, and treats the SRAM macros as the kit's black boxes. The
sign-off's RTL comparison settled 72 of 56,089 compare points (the lane
multipliers) by 20,000 random cycles. The macro lead is judged against the
mean of each macro's own registers, as for rxbf; against the latest of them,
window 5 leads by 0.303 ns at the slow corner, and windows 2, 3, 6 and 7 by
0.186 to 0.265 ns. The models cover the
functional mode only.
