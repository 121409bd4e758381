=====================================================
Releases of rxbf and rxbf8, from 1.0 to 3.2
=====================================================

1. Releases
===========

Each release is a commit of the repository. Its figures come from a whole
sign-off run made as one command in a fresh clone with an empty HOME, and
the release commit adds that run's recorded rows to ``runs/signoff.csv``. A
release run, ``signoff run <configuration> --release`` on the recorded
run's build brought to the release commit, then holds the record to those
figures. The releases are given in the following table.

=======  ========  ================================================  ==================
Release  Commit    Change                                            Runs
=======  ========  ================================================  ==================
1.0      bc904cf   rxbf signed off at the frozen RTL                 R25, R26
1.1      da712d2   rxbf8 added, rxbf unchanged                       R29 to R31
1.2      3ac82c1   Both designs laid out again with spare cells      R36 to R39
1.3      f0ca5f0   STATUS bit 1 as an error flag, metal only         R42 to R46
2.0      1874f7c   Clock gating for operating power, new masks       R53, R54, R56, R57
3.0      4409fba   rxbf closed at 160 MHz as the grade rxbf160,      R62 to R66
                   rxbf8 rebuilt on the same RTL
3.1      12dccfc   CHANNEL_MASK as an ECO on release 3.0's layouts   R71, R73 to R76
3.2      a94d911   Checks wait for the synchronous core reset,       R77 to R81
                   throughput counted over whole output periods,
                   release 3.1's layouts
=======  ========  ================================================  ==================

2. Release 1.0
==============

Release 1.0 of rxbf is commit bc904cf. Run R25 cloned that commit into an
empty folder and ran ``make signoff SIGNOFF_FLAGS=--record`` as one command
with an empty HOME. It rebuilt everything from the RTL to the GDS and the
hand-off views in 39 minutes and ended ``SIGNOFF PASS rxbf: 30 passed``,
with every own check passing and ``runs/signoff.csv`` unchanged. Run R26,
``signoff run signoff/rxbf.toml --release`` on R25's build, ended
``SIGNOFF PASS rxbf: 31 passed; not applicable: frozen, levels, faults``.
R25's figures equal those of R24 (run record of R23 to R26).

The commits after it add rxbf8 and leave rxbf's netlist, layout, views and
record unchanged (release 1.1). Release 1.2 keeps the netlist and lays it
out again with spare cells.

3. Release 1.1
==============

Release 1.1 is commit da712d2. It keeps rxbf 1.0 unchanged and adds rxbf8
1.0. Run R29 cloned commit 0bc6172, which differs from da712d2 only in the
record that R29 wrote, into an empty folder and ran ``make DESIGN=rxbf8
signoff SIGNOFF_FLAGS=--record`` as one command with an empty HOME. It
rebuilt rxbf8 from the RTL to the GDS and the hand-off views in 50 minutes
and ended ``SIGNOFF PASS rxbf8: 30 passed``, with every own check passing.
Run R30, ``signoff run signoff/rxbf8.toml --release`` on R29's build, ended
``SIGNOFF PASS rxbf8: 31 passed; not applicable: frozen, levels, faults``.

Run R31, rxbf's whole ``make signoff`` after every change made for rxbf8,
rebuilt its netlist and layout byte-identical and ended ``SIGNOFF PASS
rxbf: 31 passed; not applicable: frozen, levels, faults``, its record check
holding all 21 items to 1.0's figures (run record of R27 to R31). The
commits after it led to release 1.2.

4. Release 1.2
==============

From release 1.2 both designs carry groups of spare cells on a grid of about
120 um over their logic. They are placed, tied, clocked and stitched so that
a later fix can be made in metal alone (Arandal-RXBF Specification, section
12). ``rxbf_spares.png`` and ``rxbf8_spares.png`` mark them.

.. figure:: rxbf_spares.png
   :width: 240

   rxbf's placement of release 1.2 with its 194 spare groups marked in red.

Release 1.2 is commit 3ac82c1. It lays rxbf and rxbf8 out again from their
released netlists, outlines, floorplans, clocks and chains, with 194 and 221
spare groups, and signs both off again. Run R36 cloned commit 15e42c4 into
an empty folder and ran ``make signoff SIGNOFF_FLAGS=--record`` as one
command with an empty HOME. It rebuilt rxbf from the RTL to the GDS and the
hand-off views in 44 minutes and ended ``SIGNOFF PASS rxbf: 29 passed; not
applicable: lock, frozen, levels, faults, record``, with every own check
passing. The lock check had nothing to compare there, because that clone
stood outside the folder that holds the locked limits. Run R37 did the same
for rxbf8 with ``make DESIGN=rxbf8 signoff SIGNOFF_FLAGS=--record`` on
commit dec5b92 (later than 15e42c4 by documents only) and ended ``SIGNOFF
PASS rxbf8: 30 passed; not applicable: frozen, levels, faults, record`` in
45 minutes.

Commit 3ac82c1 adds both designs' recorded rows. Runs R38 and R39,
``signoff run signoff/rxbf.toml --release`` and ``signoff run
signoff/rxbf8.toml --release`` on R36's and R37's builds brought to that
commit, ended ``SIGNOFF PASS rxbf: 31 passed; not applicable: frozen,
levels, faults`` and ``SIGNOFF PASS rxbf8: 31 passed; not applicable:
frozen, levels, faults`` (run record of R32 to R39). Later commits change
documents, and commit 5e5cb9f the way the Makefile writes its content
stamps, which leaves every stamp and stage as it was.

5. Release 1.3
==============

Release 1.3 makes STATUS bit 1 an error flag, 1 while either error counter
is nonzero, on the masks of release 1.2. Spare cells are rewired in Metal1
to Metal3 with Via1 and Via2, and every other layer keeps every shape
(Arandal-RXBF Specification, section 14). ``rxbf_patch.png`` and
``rxbf8_patch.png`` show the used spares and the new wires.

Release 1.3 is commit f0ca5f0. It gives rxbf and rxbf8 the error flag by a
metal-only change of release 1.2, which the build rebuilds from its released
registers unit and holds to the sums of its netlist and final DEF. Run R42
cloned commit a3178f2 into an empty folder beside the locked limits and ran
``make signoff SIGNOFF_FLAGS=--record`` as one command with an empty HOME.
It rebuilt the base from the RTL, checked it against release 1.2, patched it
and signed it off with the hand-off views in 49 minutes, ending ``SIGNOFF
PASS rxbf: 31 passed; not applicable: levels, faults, record`` with the
frozen check passed and every own check passing.

Run R43 did the same for rxbf8 with ``make DESIGN=rxbf8 signoff
SIGNOFF_FLAGS=--record`` on commit 05c4fa4 (later than a3178f2 by tests and
continuous integration only). It ended ``SIGNOFF PASS rxbf8: 31 passed; not
applicable: levels, faults, record`` in 63 minutes, but the project's
clock-tree check that follows failed on a spare tie left with no load.
Commit 9ec4ad3 settles that check, and run R46 ran the own checks again on
R43's build brought to commit 78f2fe7. All 6 passed, with every failing case
refused. The one-command run was not repeated.

Commit f0ca5f0 adds both designs' recorded rows. Runs R44 and R45,
``signoff run signoff/rxbf.toml --release`` and ``signoff run
signoff/rxbf8.toml --release`` on R42's and R43's builds brought to that
commit, ended ``SIGNOFF PASS rxbf: 32 passed; not applicable: levels,
faults`` and ``SIGNOFF PASS rxbf8: 32 passed; not applicable: levels,
faults``, each record check holding 21 of 21 figures (run record of R40 to
R46). The commits after it change documents only, up to commit 9886b6d,
which begins the build chain of release 2.0. Continuous integration passed
28 of 28 steps in a fresh clone of d0c031d.

6. Release 2.0
==============

Release 2.0 is a new mask set for both designs that lowers the operating
power, counted over the beamforming lines of the workload, by clock gating.
In rxbf 40 new gates (48 in rxbf8) stop the registers that hold between
loads, the spare flops stand on gated branches that are off, and the clock
tree's leaves are sized for slew rather than the largest drive. The function
is unchanged at the ports in every cycle (Arandal-RXBF Specification,
section 15).

Release 2.0 is commit 1874f7c. The operating power fell from 101.45 to
86.48 mW in rxbf (goal 93.0 mW) and from 132.22 to 114.76 mW in rxbf8 (goal
124.0 mW). The whole-run averages that earlier releases gave fall from 54.1
to 37.6 mW and from 66.3 to 48.0 mW.

Run R53 cloned commit f30d536 into an empty folder beside the locked limits
and ran ``make signoff SIGNOFF_FLAGS=--record`` as one command with an empty
HOME. It built rxbf from the RTL to the GDS and the hand-off views and
signed it off in 46 minutes, ending ``SIGNOFF PASS rxbf: 30 passed; not
applicable: frozen, levels, faults, record``, with every own check and case
passing. Run R54 did the same for rxbf8 with ``make DESIGN=rxbf8 signoff
SIGNOFF_FLAGS=--record`` in 55 minutes and ended ``SIGNOFF PASS rxbf8: 30
passed; not applicable: frozen, levels, faults, record``.

Commit 1874f7c adds both designs' recorded rows. Runs R56 and R57,
``signoff run signoff/rxbf.toml --release`` and ``signoff run
signoff/rxbf8.toml --release`` on R53's and R54's builds brought to that
commit, ended ``SIGNOFF PASS rxbf: 31 passed; not applicable: frozen,
levels, faults`` and ``SIGNOFF PASS rxbf8: 31 passed; not applicable:
frozen, levels, faults``, each record check holding 21 of 21 figures. The
commits after it change documents only, up to commit 67f3c27, where the
work of release 3.0 begins. Continuous integration passed 32 of 32 steps in
a fresh clone of a5ad9d4 (17 minutes, with R53 sharing the machine). The
tables by unit, the attempts and the clock-tree fixes are in the run record
of the power recovery (R47 to R57).

7. Release 3.0
==============

7.1 Change
----------

Release 3.0 closes rxbf's layout at 160 MHz on the slow corner for a front
end that samples at 40 MS/s, so that one mask set is signed off both as rxbf
at 136 MHz and as rxbf160 at 160 MHz. Each macro is clocked beside the gate
of its own read registers, and two adds of the lanes and the delay generator
do part of their work in the stage before, with no stage added
(Arandal-RXBF Specification, section 16). rxbf8 shares the RTL and is
rebuilt and signed off again at 136 MHz.

.. figure:: rxbf8_release3.png
   :width: 256

   Finished rxbf8 layout of release 3.0 (main build at c62ffdd): the same
   column of macros as rxbf, and wider bands carrying two lanes each.

7.2 Runs
--------

Release 3.0 is commit 4409fba. Release 2.0's layout missed 6.25 ns by
0.170 ns on 320 endpoints (R58), 308 of them macro reads. Synthesis and
layout at 6.25 ns with each macro fed beside its own read gate closed it
(+0.206 ns, R59), and the two planned RTL changes kept it closed
(+0.230 ns, R60).

Run R62 cloned commit adebb65 into an empty folder beside the locked limits
and ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_TAG=record`` as one
command with an empty HOME. It built rxbf from the RTL to the GDS and the
hand-off views and signed the one database off in both grades in 93
minutes, ending ``SIGNOFF PASS rxbf: 30 passed; not applicable: frozen,
levels, faults, record`` and ``SIGNOFF PASS rxbf160: 30 passed; not
applicable: frozen, levels, faults, record``, with every own check and case
passing. Run R63 did the same for rxbf8 with ``make DESIGN=rxbf8 signoff
SIGNOFF_FLAGS=--record SIGNOFF_TAG=record`` in 59 minutes and ended
``SIGNOFF PASS rxbf8: 30 passed; not applicable: frozen, levels, faults,
record``.

Commit 4409fba adds the three recorded rows. Runs R64 and R65, ``signoff
run signoff/rxbf.toml --release`` and ``signoff run signoff/rxbf160.toml
--release`` on R62's build brought to that commit, each into an out folder
of its own, ended ``SIGNOFF PASS rxbf: 31 passed; not applicable: frozen,
levels, faults`` and ``SIGNOFF PASS rxbf160: 31 passed; not applicable:
frozen, levels, faults``, each record check holding 21 of 21 figures. Run
R66, ``signoff run signoff/rxbf8.toml --release`` on R63's build at the
same commit, ended ``SIGNOFF PASS rxbf8: 31 passed; not applicable: frozen,
levels, faults``, record 21 of 21. The commits after it change documents
only, up to bb4e633, and commit 827520a begins release 3.1. Continuous integration passed 33 of 33 steps in a
fresh clone of 4409fba (17 minutes 50 seconds). The attempts, the baseline
and the before-and-after table are in the run record of the fast grade (R58
to R66).

7.3 rxbf and rxbf160
--------------------

In R62 the project's own checks (6 of 6), their failing cases (15 of 15),
the view check (33 of 33) and the floorplan check (20 of 20) passed on the
same database as the sign-off, and both power goals were met. Its figures
are recorded in ``runs/signoff.csv``. The clock tree, hold buffer,
TopMetal2, scan, reset, spare, floorplan and hand-off view figures come
from the project's own checks in the same run. The gate enables were timed
on the main build of the same layout, whose final DEF and netlist are
byte-identical to R62's.

The project's clock-tree check reads each corner's own parasitics and gives
the figures in the following table, in ns (run R62). Skew is over every
sink, the ten macro clock pins included. The macro lead is the timer's,
judged at slow in func, and at the other corners it is given for reference.

=======  ==========  =============  =========  ===================  ============================
Corner   Parasitics  clk insertion  clk skew   Macro lead as timed  ring_clk insertion / skew
=======  ==========  =============  =========  ===================  ============================
slow     maximum RC  2.325          0.360      0.098 to 0.170       0.660 / 0.024
typical  nominal     1.438          0.227      0.058 to 0.103       0.406 / 0.013
fast     minimum RC  0.942          0.149      0.031 to 0.064       0.260 / 0.008
=======  ==========  =============  =========  ===================  ============================

The design is flat, so the sign-off command's timing is its flat timing.
The macro reads that failed at 6.25 ns in release 2.0 had clocks that
shared only the tree's first buffers with their read registers. Against
release 2.0 (R53), setup at 7.35 ns rose from +0.930 to +1.330 ns, hold
fell from +0.050 to +0.036 ns, the hold buffers fell from 4.94% to 3.91%,
and the skew over every sink rose from 0.246 to 0.360 ns, since each macro
now leads its own read registers.

7.4 rxbf8
---------

rxbf8 shares the RTL that release 3.0 changed, so it was rebuilt on its own
constraints, flow settings and outline of release 2.0 and signed off again.
In R63 the operating power goal was met, and the project's own checks (6 of
6), their failing cases (14 of 14), the view check (33 of 33) and the
floorplan check (19 of 19) passed on the same database. Its final DEF and
netlist equal the main build's. The figures are recorded in
``runs/signoff.csv``, and the clock tree, hold buffer, TopMetal2, scan,
reset, spare and view figures come from the project's own checks in the
same run.

The project's clock-tree check gives rxbf8's tree in the following table,
in ns (run R63). The figures are the same in func and shift, with the spare
flops stopped in func as in rxbf.

=======  ==========  =============  =========  ===============  ============================
Corner   Parasitics  clk insertion  clk skew   Macro lead       ring_clk insertion / skew
=======  ==========  =============  =========  ===============  ============================
slow     maximum RC  2.495          0.393      0.010 to 0.116   0.652 / 0.023
typical  nominal     1.507          0.220      0.018 to 0.072   0.401 / 0.013
fast     minimum RC  0.947          0.124      0.008 to 0.049   0.259 / 0.008
=======  ==========  =============  =========  ===============  ============================

Against release 2.0 (R54), setup rose from +0.928 to +0.945 ns and hold
stayed near +0.056 ns. The operating power rose from 114.76 to 116.45 mW,
which no table by unit breaks down in this release.

7.5 What the release leaves unchecked
-------------------------------------

- rxbf8's gate enables were not timed again in this release.
- Release 2.0's power at 160 MHz (101.42 mW), against which rxbf160's is
  compared, was measured by the power check alone, in a checkout of release
  2.0 with rxbf160's configuration added, on its final netlist and DEF kept
  from the main build.

7.6 Targets and results
-----------------------

The targets are given against the measured results of release 3.0 in the
following table, as the README gave them while 3.0 was the current
release. The rxbf and rxbf160 figures come from run R62 and the rxbf8
figures from run R63, each a whole sign-off with the project's own checks
in the same run. The gate enables were timed on the main build of R62's
layout, whose final DEF and netlist are byte-identical to R62's.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - rxbf, 136 MHz (R62)
     - rxbf160, 160 MHz (R62)
     - rxbf8, 136 MHz (R63)
   * - Setup at slow, 5% OCV, 0.22 ns uncertainty
     - slack >= 0 at 7.35 / 6.25 / 7.35 ns
     - +1.330 ns func, +7.055 ns shift
     - +0.230 ns func, +7.055 ns shift
     - +0.945 ns func, +6.466 ns shift
   * - Hold at every corner, 50 ps uncertainty
     - slack >= 0
     - +0.036 ns (fast)
     - +0.036 ns (fast)
     - +0.056 ns (fast)
   * - Operating power, typical, beamforming window
     - <= 93.0 / 109.4 / 124.0 mW
     - 86.74 mW
     - 101.73 mW
     - 116.45 mW
   * - Clock gate enables, every corner and mode
     - slack >= 0
     - met, as timed at 6.25 ns
     - +0.405 ns setup (slow), +0.250 ns hold (fast), main build
     - not timed in this release
   * - Ring clock, 100 ns, asynchronous
     - met
     - crossings bounded and checked
     - bounds at 6.25 ns
     - crossings bounded and checked
   * - Port budgets (samples 2.9, line start 3.7, beam 3.3, ring 45 ns)
     - met
     - met in func, shift at 40% of 40 ns
     - met in func, scan ports 2.5 ns in func
     - met in func, shift at 40% of 40 ns
   * - Clock insertion, every sink, corner and mode
     - <= 3.0 ns
     - 2.325 ns (clk, slow, maximum RC)
     - same tree
     - 2.495 ns (clk, slow, maximum RC)
   * - Clock skew, every sink with the macro clock pins
     - <= 0.6 ns
     - 0.360 ns slow, 0.149 ns fast
     - same tree
     - 0.393 ns slow, 0.124 ns fast
   * - Macro clock lead, slow
     - rxbf 0.05 to 0.25 ns as timed and within the macro's input setup, rxbf8 <= 0.2 ns
     - 0.098 to 0.170 ns, macro input setup at least 1.025 ns at 6.25 ns
     - the same
     - 0.010 to 0.116 ns against the registers' mean
   * - Clock slew at registers, typical
     - <= 150 ps
     - 100 ps
     - 100 ps
     - 104 ps
   * - Throughput per lane
     - >= 4.25 / 5.0 / 4.25 MS/s
     - 4.257 MS/s (2,048 samples in 16,356 cycles)
     - 5.009 MS/s
     - 4.253 MS/s (4,096 samples in 16,372 cycles)
   * - Read-to-output latency, 10 + C cycles, held by the bench's assertions
     - 18 / 18 / 14
     - 18 in every run
     - 18 in every run
     - 14 in every run
   * - Outline aspect, starting fill, die area
     - 1.4, 52%, <= 3,500,600 / 3,892,500 um2
     - 1.400, 51.92% (frozen 51.97%, at most 54.6%), 3,500,576 um2
     - same layout
     - 1.401, 51.94%, 3,892,449 um2
   * - Static IR drop per rail
     - <= 2%
     - 0.069%
     - 0.082%
     - 0.056%
   * - Hold buffers
     - <= 8% of cell area
     - 3.91%
     - same layout
     - 3.67%
   * - Signal / grid layers
     - Metal1-5 / Metal5, TopMetal1
     - as required, no TopMetal2 shape
     - same layout
     - as required, no TopMetal2 shape
   * - Approved cell list
     - no other instance
     - all views from ``make kit`` (21 cells removed)
     - same layout
     - as rxbf
   * - Cells, macros aside
     - 64,000 planned ceiling
     - 43,294 by the size check (buffers and ties aside), 45,018 synthesized, 71,191 placed with 4,680 spares
     - same netlist
     - 55,351 by the size check (buffers and ties aside), 57,823 synthesized, 85,743 placed with 5,328 spares
   * - DRC (main and extra rules) and LVS
     - clean
     - 0 markers, LVS clean
     - 0 markers, LVS clean
     - 0 markers, LVS clean
   * - Full scan with clock gating, shift at 25 MHz
     - 9 chains
     - 8 of 2,027-2,028 on clk, 1 of 254 on ring_clk, spare flops at their ends, shift simulated on the final netlist
     - same layout
     - 8 of 2,287-2,288 on clk, 1 of 254 on ring_clk, the same otherwise
   * - Spare grid of about 120 um
     - no logic cell over 100 um from a group
     - 194 groups, farthest logic cell 90.5 um, 386 spare flops on 7 clk branches and 2 on the ring branch, all off, 13 of 13 items
     - same layout
     - 221 groups, farthest logic cell 90.8 um, 440 spare flops on 7 clk branches and 2 on the ring branch, all off, 13 of 13 items
   * - Testbench, coverage, mutants
     - pass, 90%, 26/30 and 14/20
     - 12 runs, 99.758% lines, 99.469% branches, 28/30 and 19/20
     - 12 runs at 6.25 ns, the same coverage and mutants
     - 12 runs, 99.757% lines, 99.467% branches, 28/30 and 20/20
   * - Final netlist equal to the synthesis and the RTL
     - proved
     - proved, the lane multipliers by random runs (section 5)
     - the same
     - proved, the lane multipliers by random runs (section 5)
   * - Hand-off views
     - rebuilt and equal to the committed ones
     - equal with the spare map, view check 33 of 33
     - the same, with ``rxbf160_func.sdc``
     - equal, view check 33 of 33

8. Rebuilding a release
=======================

Each release rebuilds from its own commit in a fresh clone, with the tool
versions that the commit's ``tools/README.rst`` gives. Releases 1.0 and 1.1
carry no spare cells, so their layouts are those of their own commits.
Release 1.3 rebuilds release 1.2's layout as its base from its own commit
(``base/``), and stops if that base differs from the one of commit 3ac82c1.
Release 2.0 builds its own layout from its RTL and no longer makes that
base. A later metal-only change on it names its patch list in
``ECO_PATCH``. Release 3.0's ``make signoff`` signs rxbf's layout off in
both of its grades. Release 3.1's ``make signoff`` rebuilds release 3.0's
layout as its base, holds it to release 3.0's hashes and layers, applies the
channel mask's ECO and signs off the mask configurations; ``make
LAYOUT=base signoff`` gives release 3.0's sign-off of that base. Release
3.2's ``make signoff`` does the same, and its synthesized netlists and
layouts are release 3.1's. The command for each release is given in the
following table.

=======  ========  ==============================================  ===========================
Release  Commit    Command in a clone of the commit                Run that did it
=======  ========  ==============================================  ===========================
3.2      a94d911   ``make signoff`` (rxbf_mask and rxbf160_mask)   R77 (clone of dd5d656),
                   and ``make DESIGN=rxbf8 signoff``               R78 (clone of 72e5a77)
3.1      12dccfc   ``make signoff`` (rxbf_mask and rxbf160_mask)   R71 (clone of c3f8915),
                   and ``make DESIGN=rxbf8 signoff``               R73 (clone of ddbcb99)
3.0      4409fba   ``make signoff`` (rxbf and rxbf160) and         R62, R63 (clones of
                   ``make DESIGN=rxbf8 signoff``                   adebb65)
2.0      1874f7c   ``make signoff`` and                            R53, R54 (clones of
                   ``make DESIGN=rxbf8 signoff``                   f30d536)
1.3      f0ca5f0   ``make signoff`` and                            R42 (clone of a3178f2),
                   ``make DESIGN=rxbf8 signoff``                   R43 (clone of 05c4fa4)
1.2      3ac82c1   ``make signoff`` and                            R36 (clone of 15e42c4),
                   ``make DESIGN=rxbf8 signoff``                   R37 (clone of dec5b92)
1.1      da712d2   ``make DESIGN=rxbf8 signoff`` for rxbf8 1.0,    R29 (clone of 0bc6172),
                   ``make signoff`` for rxbf 1.0                   R31 (main build at da712d2)
1.0      bc904cf   ``make signoff``                                R25 (clone of bc904cf)
=======  ========  ==============================================  ===========================

For example, ``git clone <repository> rxbf-1.0 && cd rxbf-1.0 && git
checkout bc904cf && make signoff`` rebuilds rxbf 1.0 from the RTL to the
GDS, its hand-off views and its sign-off. A commit's own
``runs/signoff.csv`` holds the figures that its record check compares with.

9. Size
=======

At the first full synthesis the block came to 58,517 cells with eight lanes
and 46,198 with four (flat, approved cells, slow corner). Four lanes is the
legal value nearest the planned 32,000 cells, so LANES = 4 was chosen. The
frozen RTL synthesizes to 45,590 cells, the ten macros aside, as every
synthesized count of the releases and the sign-off's record gives it. The
count was 45,577 with the error flag of release 1.3, and 44,513 in release
2.0, whose clock gates take the place of the hold multiplexers of five
register groups. It is 45,018 in release 3.0, synthesized at 6.25 ns with
the split adds of the fast grade.

The count stays above the estimate and is reported as it is. Most of it is
the per-channel delay and apodization state (about 17,600 cells) and the
four lanes (about 17,200). LANES = 8 remains a legal build of the same RTL.
It is the derivative rxbf8, and ``make bench-lanes8`` also runs the whole
bench on rxbf at eight lanes.

10. RTL freeze and outline
==========================

The RTL was frozen at commit f1f901f. Its 1,777,786 um2 of cells and macros
fill 52.0% of a core of 1,562.88 by 2,188.62 um (aspect 1.400), inside a
die of 1,583.04 by 2,211.30 um. The changes after the freeze are given in
the following table.

=======  ==================  ==================================================
Release  Commits             Change
=======  ==================  ==================================================
1.0      51a949a             The lane's and the delay generator's assertions
                             wait until the core reset has been seen, because
                             from a random start state they fired before the
                             synchronous reset had reached the registers. No
                             gate changes, and the synthesized netlist is
                             byte-identical to the frozen one (run record of
                             the closure after R22).
1.3      ed555de             The error flag, made at the change request for
                             it. The registers unit of release 1.2 stays in
                             ``base/rtl`` for the bench's case that must fail
                             on it.
2.0      69fd026             Clock gates and their enables only. The registers
                             unit's unread table-busy input is removed.
3.0      75f1688, 8efac36    Part of the lane's product add and of the delay
                             generator's write-back end moves into the stage
                             before each, so that the layout closes at
                             160 MHz. Every register keeps its value in
                             every cycle.
=======  ==================  ==================================================

The outline stays as frozen. The floorplan check holds it to the frozen synthesis and bounds the
starting fill of the current netlist at 54.6% (51.92% in release 3.0).

rxbf8's outline follows from the same RTL at eight lanes by rxbf's rule and
margins. Its 1,978,035 um2 of cells and macros need 3,434.08 sites by 610.50
rows at 52% and aspect 1.4, rounded up to a core of 3,435 sites by 611 rows
(1,648.80 by 2,309.58 um, aspect 1.401, 51.94%) inside a die of 1,668.96 by
2,332.26 um (3,892,449 um2). The Arandal-RXBF Specification, section 10.4,
derives it with the bands and lane zones.
