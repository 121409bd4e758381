=============================================================
R32 to R39: spare cells in rxbf and rxbf8, release 1.2
=============================================================

1. Runs
=======

Release 1.2 lays rxbf and rxbf8 out again from the released netlists,
outlines, floorplans, clocks and chains, with groups of spare cells placed by
the new step ``flow/spares.tcl`` (Specification, section 12). Both netlists
are byte-identical to the released ones. The runs are given in the following
table.

=====  ========  ==============================================================
Run    Commit    Build and command
=====  ========  ==============================================================
R32    --        rxbf, main build, ``make finish`` with the first grid (one
                 grid over the whole core), then ``make own-checks``; never
                 committed
R33    --        rxbf8, the same as R32
R34    c74723f   rxbf, main build, ``make finish handoff views`` and ``make
                 checks``, then the sign-off command without DRC, LVS, bench,
                 mutants, coverage and record (``--only``)
R35    c74723f   rxbf8, the same as R34, with LVS, antennas and the grid in
                 the sign-off command's run
R36    15e42c4   rxbf, fresh clone, empty HOME, ``make signoff
                 SIGNOFF_FLAGS=--record`` as one command
R37    dec5b92   rxbf8, fresh clone, empty HOME, ``make DESIGN=rxbf8 signoff
                 SIGNOFF_FLAGS=--record`` as one command
R38    3ac82c1   R36's build, ``signoff run signoff/rxbf.toml --release``
R39    3ac82c1   R37's build, ``signoff run signoff/rxbf8.toml --release``
=====  ========  ==============================================================

Every layout stage of both designs takes one to two minutes on eight
threads, so each design was taken through routing at every step and judged
at placement and global route before its routed figures were read.

2. First grid (R32, R33)
========================

The first grid ran one set of columns from the west strip's centre to half a
pitch inside the east edge of the core, and one set of rows over the whole
core height, and dropped every point that fell on a macro. It gave 184 groups
in rxbf and 216 in rxbf8. The own spare check failed the reach on both.

::

    FAIL spare reach: farthest logic cell g_cluster[1].g_window[0].u_window.u_sram.u_macro_289
         (sg13g2_tielo at 219.8, 572.7 um) is 126.3 um from the centre of g051, limit 100.0 um;
         812 of 66241 cells beyond
    FAIL spare reach: farthest logic cell u_rxbf.u_tables.u_profile_sram.u_macro_1130
         (sg13g2_tielo at 584.6, 1060.3 um) is 125.1 um from the centre of g106, limit 100.0 um;
         776 of 79748 cells beyond

The cells out of reach were the macros' pin ties and read buffers along the
pin edges. Where a row of the grid fell on a macro pair, its points were
dropped, and the band between the pairs kept a single row at most, up to
100 um from its edges. The east region's first column lay inside the macro
column's width as well, 125 um from the cells at the macros' east end. The
grid was therefore split by area: one column at the west strip's centre,
columns of the east region from half a pitch inside its west edge, and two
rows in each band, each just clear of one macro's mouth. This raised the
count to 194 and 221 groups and brought the farthest cell to 91.8 and
89.4 um.

The first rxbf layout also failed the own clock-tree check at the slow
corner: window 1 was clocked 0.205 ns ahead of its registers' mean, over
the limit of 0.2 (0.018 to 0.130 ns on release 1.0). The flow chooses each
macro's feed by placement estimates, aiming 0.10 ns ahead within 0.08 ns,
and the extracted slow corner reads about 0.04 ns more lead. A tolerance of
0.05 ns alone gave 0.211 ns, as no feed within reach came closer than
0.071 ns to the aim. The aim was then lowered to 0.06 ns, so that the band
of the tolerance ends at 0.11 ns by the estimate. rxbf8 had passed with
-0.027 to 0.070 ns.

The check also counted the 18 open outputs of each group (16 gates and the
two flops' Q_N) as drivers without parasitics (3,312 in rxbf). It now reads
the listed pins and leaves out those without a net. It was seen to fail on
rxbf's slow parasitics with one net's section removed:
``FAIL annotation: 1 drivers without parasitics and 0 in part, 3492 open
outputs left out``.

3. Layout with spares (R34, R35)
================================

Each design was judged at placement, after the clock tree and at global
route, before its routed figures were read. The flow's own figures are
given in the following table against the released layouts (R22 for rxbf,
R27 for rxbf8). Placed figures use ideal clocks and do not repair hold; the
utilization is the cells and macros over the core after placement repair.

=========================================  ===========  ===========  ===========  ===========
Stage, flow's estimate                     rxbf R34     rxbf R22     rxbf8 R35    rxbf8 R27
=========================================  ===========  ===========  ===========  ===========
Placed: setup (ns)                         +0.654       +0.631       +0.479       +0.357
Placed: hold, ideal clocks (ns)            -0.555       -0.568       -0.558       -0.563
Placed: utilization                        63%          61%          63%          61%
Clock tree: setup / hold (ns)              +0.832 /     +0.861 /     +0.737 /     +0.714 /
                                           +0.100       +0.100       +0.100       +0.100
Clock tree: hold buffers, share of cells   3.03%        2.85%        2.78%        2.55%
Global route: overflow                     1 track      1 track      1 track      1 track
Routed, extracted: setup / hold (ns)       +0.843 /     +0.871 /     +0.738 /     +0.765 /
                                           +0.075       +0.044       +0.081       +0.043
Detailed-route violations                  0            0            0            0
Cells and macros (um2)                     2,259,274    2,192,990    2,520,549    2,423,962
=========================================  ===========  ===========  ===========  ===========

The groups cost no timing at placement: rxbf's worst placed path moved by
+0.023 ns and rxbf8's by +0.122 ns, within the spread that any change of
placement gives. The congestion report holds one overflowed edge in each
design, as on the released layouts, and no group stands in a macro mouth
(no point had to be moved). The spare groups are drawn in
``runs/rxbf_spares.png`` and ``runs/rxbf8_spares.png``. The ECO stage read
each routed database and found nothing to fix.

The spare step reported the following for each design.

================================  ==========  ==========
Item                              rxbf        rxbf8
================================  ==========  ==========
Groups: strip, east, bands        18, 126,    19, 152,
                                  50          50
Groups in a kept region           21          22
Spare cells                       4,656       5,304
Spare cell area (um2)             62,303      70,974
Share of the core                 1.82%       1.86%
Ring group                        g086        g105
================================  ==========  ==========

``make checks`` passed on both designs: own checks 6 of 6, failing cases 6 of
6 refused, view check 33 of 33 and its case refused, placed-layout and
floorplan checks. The spare check gave the following on rxbf (rxbf8's lines
read alike with 221 groups, 442 flops and a farthest cell at 89.4 um).

::

    PASS spare groups: 194 groups of 4656 cells, 194 expected; incomplete: none
    PASS spare reach: farthest logic cell u_line_seq.token_chain[12]$_SDFF_PP0_ (sg13g2_sdfrbpq_1 at
         797.0, 1109.4 um) is 91.8 um from the centre of g081, limit 100.0 um; 0 of 66397 cells beyond
    PASS spare ties: 6596 inputs on 970 sg13g2_tielo, D of 388 flops tied low among them, at most 7
         loads a tie (limit 8); none
    PASS spare outputs: 3104 gate outputs open; connected: none
    PASS spare dont_touch: 4268 gates, diodes and ties dont_touch, 4656 of 4656 cells fixed, masters as named; none
    PASS spare flop clock: 386 flops on clk, 2 on ring_clk (g086), ungated; none
    PASS spare flop reset: 388 of 388 flops on the reset of their clock (u_core_reset for clk,
         u_ring_reset for ring_clk); none
    PASS spare flop scan: 388 of 388 flops linked, SCE on scan_en, each in a chain of its clock; none
    check_spares: 8 passed, 0 failed
    case-spares: refused as expected: FAIL spare groups: 193 groups of 4632 cells, 194 expected

The chains and the own clock-tree check at the slow corner, func and shift
alike, are given in the following table.

=======================================  =====================  =====================
Figure                                   rxbf                   rxbf8
=======================================  =====================  =====================
clk chains 0 to 7, flops                 2,017 to 2,018         2,267 to 2,268
ring_clk chain 8, flops                  254                    254
clk insertion / skew (ns)                2.104 / 0.243          2.219 / 0.355
Macro lead (ns)                          0.008 to 0.130         -0.009 to 0.121
ring_clk insertion / skew (ns)           0.590 / 0.016          0.648 / 0.034
Hold buffers, share of cells             3.95%                  4.34%
=======================================  =====================  =====================

The sign-off command, run without DRC, LVS, bench, mutants, coverage and
record on rxbf's layout (R34), passed every check it ran but ``goals``, which
needs the bench's throughput and could not be judged without the bench:
setup slack +0.832 ns, hold slack +0.063 ns. On rxbf8 (R35) it ran LVS, the
antennas, the grid and the macros as well, and ended ``SIGNOFF PARTIAL rxbf8
(not signed off): 23 passed``: setup slack +0.703 ns, hold slack +0.074 ns,
LVS clean. Both layouts then went to their whole runs.

4. Recorded sign-off runs (R36, R37)
====================================

R36 cloned commit 15e42c4 into an empty folder and ran ``make signoff
SIGNOFF_FLAGS=--record`` as one command with an empty HOME and eight threads.
It rebuilt the approved views, synthesis, every layout stage, the GDS and the
hand-off views from nothing, took 44 minutes, and ended as follows.

::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  mutants      2 of 2 items passed, 872 s
    PASS  drc          3 of 3 items passed, 2474 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxbf: 29 passed; not applicable: lock, frozen, levels, faults, record
    own-checks: 6 passed, 0 failed
    check-cases: 6 passed, 0 failed
    check-views: 33 passed, 0 failed
    case-views: refused as expected: FAIL abstract pins: 1 missing (beam_valid)
    check_placed: 10 macros legal, every supply pin on a connected grid
    check_floorplan: 19 passed, 0 failed

The clone stood in a folder beside which the locked limits are not kept, so
the lock check found no locked copy to compare with and was not applicable
(the line is left out of the excerpt above). The release
run R38 stood where it could compare them (section 5). R36's synthesized
netlist (sha256 cf2f4d54...), its placed and final DEF and its spare map
were byte-identical to those of the main build (R34). The record replaced
rxbf's 19 rows of ``runs/signoff.csv``.

R37 did the same for rxbf8 in a fresh clone of commit dec5b92, which differs
from 15e42c4 in documents and ``tools/README.rst`` only, with ``make
DESIGN=rxbf8 signoff SIGNOFF_FLAGS=--record``.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 971 s
    PASS  drc          3 of 3 items passed, 2526 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxbf8: 30 passed; not applicable: frozen, levels, faults, record
    own-checks: 6 passed, 0 failed
    check-cases: 6 passed, 0 failed
    check-views: 33 passed, 0 failed
    case-views: refused as expected: FAIL abstract pins: 1 missing (beam_valid)
    check_placed: 10 macros legal, every supply pin on a connected grid
    check_floorplan: 19 passed, 0 failed

R37 took 45 minutes. Its netlist, final DEF and spare map were
byte-identical to the main build's (R35), and its figures equal R35's
(setup +0.703 ns, hold +0.074 ns). The record replaced rxbf8's 19 rows.
Commit 3ac82c1 puts R36's rxbf rows and R37's rxbf8 rows into
``runs/signoff.csv`` and changes nothing else; it is release 1.2.

5. Release 1.2 (R38, R39) and continuous integration
=====================================================

The sign-off command refuses ``--release`` together with ``--record``, so the
release runs held their figures to the rows that R36 and R37 had written. R38
ran ``signoff run signoff/rxbf.toml --release`` on R36's build, brought to
commit 3ac82c1 and moved beside the locked limits, so that the lock check
compared them this time. It took 14 minutes.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  drc          3 of 3 items passed, 750 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 822 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rxbf: 31 passed; not applicable: frozen, levels, faults

R39 ran ``signoff run signoff/rxbf8.toml --release`` on R37's build, brought
to the same commit.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  drc          3 of 3 items passed, 809 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 965 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rxbf8: 31 passed; not applicable: frozen, levels, faults

R39 took 16 minutes.

A release of a block over 10,000 cells leaves the kit's extra DRC rules
out; R36 and R37 ran them and found no marker. Commit 3ac82c1 is release
1.2: rxbf and rxbf8 with spare cells.

The continuous integration's ``make test`` ran once through ``.ci/run`` in a
fresh clone of commit 9cade2d with an empty HOME and four threads, while
R36 shared the machine. It passed 19 of 19 steps in 14 minutes 49 seconds,
the spare check on both placed databases and its failing case on rxbf's
among them::

    == spare-check-placed
    check_spares: 8 passed, 0 failed
    == spare-case-placed
    spare-case-placed: refused as expected: FAIL spare groups: 193 groups of 4632 cells, 194 expected; incomplete: none
    == rxbf8:spare-check-placed
    check_spares: 8 passed, 0 failed
    19 passed, 0 failed

It ran again in a fresh clone of commit 0735462, after the change to the
Makefile's content stamps, with an empty HOME and four threads on an
otherwise idle machine, and passed 19 of 19 steps in 13 minutes 49 seconds.

6. Before and after
===================

The main figures of release 1.2 are given in the following tables against
the releases before it, rxbf's against release 1.0 (R24) and rxbf8's
against release 1.1 (R29). Timing, power, drop and cells come from the
sign-off command, the clock tree and the hold buffers from the own checks at
the slow corner, and the fill is the cells and macros over the core after
routing.

======================================  ==================  ==================
rxbf                                    1.0 (R24)           1.2 (R36)
======================================  ==================  ==================
Setup slack, func, slow                 +0.866 ns           +0.832 ns
Hold slack, fast                        +0.026 ns           +0.063 ns
clk insertion / skew, slow              2.082 / 0.268 ns    2.104 / 0.243 ns
Macro lead, slow                        0.017 to 0.146 ns   0.008 to 0.130 ns
Power, workload at typical              50.7 mW             54.2 mW
Static drop, worst rail                 0.072%              0.070%
Hold buffers, share of cell area        4.03%               3.95%
Fill of the core after routing          64.1%               66.1%
Placed cells / cell area                65,815 /            71,057 /
                                        1,484,491 um2       1,550,775 um2
======================================  ==================  ==================

======================================  ==================  ==================
rxbf8                                   1.1 (R29)           1.2 (R37)
======================================  ==================  ==================
Setup slack, func, slow                 +0.704 ns           +0.703 ns    
Hold slack, fast                        +0.028 ns           +0.074 ns  
clk insertion / skew, slow              2.496 / 0.466 ns    2.219 / 0.355 ns
Macro lead, slow                        -0.046 to 0.111 ns  -0.009 to 0.121 ns
Power, workload at typical              62.1 mW             66.4 mW  
Static drop, worst rail                 0.058%              0.059%
Hold buffers, share of cell area        3.66%               4.34%
Fill of the core after routing          63.7%               66.2%
Placed cells / cell area                80,256 /            88,471 /   
                                        1,715,463 um2       1,812,050 um2
======================================  ==================  ==================

The spares cost little timing: rxbf's setup slack fell by 0.034 ns and
rxbf8's by 0.001 ns, and the worst hold slack rose in both; the hold
repair ran with the same margin, and no cause for the rise was looked for. The power rose by 3.5 and
4.3 mW: in rxbf 2.2 mW more in the flops, which gained the 388 spare
flops that the clock reaches every cycle, and 1.4 mW more in the clock tree,
and in rxbf8 2.7 and 1.5 mW for its 442 spare flops. The fill rose by two points in both, of which the spare cells take 1.8 and
1.9 points and the rest is the tree and the repair around them.

7. Not checked
==============

No metal-only fix has been made with the spares, so the frozen check that
holds the base layers has not run; the ECO that follows is its first run.
The reach is measured from each cell's centre to the centre of the box
around a group, not along the routes that a fix would take. The DRC ran with
the main and extra rules but without density rules and fill, and treats the
SRAM macros as black boxes. The power rise of the spare flops is read from
the sign-off's power report by group (flops and clock), not simulated for
the spares alone.
