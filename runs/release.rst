===============================================
R23 to R26: sign-off after closure, release 1.0
===============================================

1. Runs
=======

The closure changes (runs/closure.rst) touched the testbench, the
assertions, the constraints' comments, the own checks and the hand-off
views, but no gate: the synthesized netlist is byte-identical to that of the
frozen RTL, so ``make finish`` left the layout of R22 as it was. Each run is
a whole ``make signoff``, which builds what is missing, writes the hand-off
views, runs the sign-off command in both modes at the three corners and then
the project's own checks.

=====  ========  ====================================================
Run    Commit    Build and command
=====  ========  ====================================================
R23    51a949a   Main build, ``make signoff``, while the new bench
                 runs were still being committed
R24    c6fd006   Main build, ``make signoff SIGNOFF_FLAGS=--record``
R25    bc904cf   Fresh clone, empty HOME, ``make signoff
                 SIGNOFF_FLAGS=--record`` as one command
R26    bc904cf   R25's build, ``signoff run signoff/rxbf.toml
                 --release``
=====  ========  ====================================================

R23 ended ``SIGNOFF PASS rxbf: 31 passed`` with the own checks passing, but
its bench read a testbench that changed during the run, so it counts only as
a trial. An earlier start of it, stopped at once, had found one fault: the
sign-off's design check refused the SYNTHESIS switch that first held the
assertions' reset flag (``rtl/tool_switches``), and the flag became plain
RTL before R24.

2. Result of R24
================

R24 took 35 minutes at eight threads and ended as follows.

::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        16 of 16 items passed, 73 s
    PASS  mutants      2 of 2 items passed, 764 s
    PASS  drc          3 of 3 items passed, 2045 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS rxbf: 30 passed; not applicable: frozen, levels, faults, record
    own-checks: 5 passed, 0 failed
    check-cases: 5 passed, 0 failed
    check-views: 33 passed, 0 failed
    case-views: refused as expected: FAIL abstract pins: 1 missing (beam_valid)

The record wrote its 19 figures to ``runs/signoff.csv``, which came out
byte-identical to the file of R22. The main figures are compared with R22 in
the following table.

=========================================  ================  ================
Figure                                     R22               R24
=========================================  ================  ================
setup slack, worst (func, slow)            +0.866 ns         +0.866 ns
hold slack, worst (fast)                   +0.026 ns         +0.026 ns
setup slack, shift (slow)                  +6.589 ns         +6.589 ns
clock latency / skew (command)             1.877 / 0.208 ns  1.877 / 0.208 ns
static drop, worst rail                    0.072%            0.072%
power, workload at typical                 50.7 mW           50.7 mW
bench runs                                 11                12
mutants caught, all / control              26/30, 18/20      28/30, 19/20
line / branch coverage                     99.7 / 99.5%      99.7 / 99.5%
clk insertion, own check (slow)            1.999 ns          2.082 ns
clk skew, own check (slow)                 0.242 ns          0.268 ns
=========================================  ================  ================

The own clock-tree figures moved because the check now reads the slow
corner at maximum RC (runs/clock_tree.rst), not because the tree changed.
The new goal on the die area holds at 3,500,576 um2 against 3,500,600.

3. Release 1.0: R25 and R26
===========================

Commit bc904cf is the release commit. R25 cloned it into an empty folder
and ran ``make signoff SIGNOFF_FLAGS=--record`` as one command with an
empty HOME and eight threads. It rebuilt the approved views, synthesis, every
layout stage, the GDS and the hand-off views from nothing, and took 39
minutes. It ended as follows.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  drc          3 of 3 items passed, 2188 s
    SIGNOFF PASS rxbf: 30 passed; not applicable: frozen, levels, faults, record
    own-checks: 5 passed, 0 failed
    check-cases: 5 passed, 0 failed
    check-views: 33 passed, 0 failed
    case-views: refused as expected: FAIL abstract pins: 1 missing (beam_valid)

Its 100 figures equal R24's, all but the bench's simulation time (14.1 s
against 15.0 s), and the ``runs/signoff.csv`` that it wrote is
byte-identical to the committed one. The README's figures, which come from
R24, therefore stand for R25 unchanged. The clock-tree check gave the same
figures at every corner and mode.

The sign-off command refuses ``--release`` together with ``--record``
("CI and releases compare figures with the record; write it in a run of your
own"). R26 therefore ran the release on R25's build, holding its figures to
the record that R25 had written:

::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  drc          3 of 3 items passed, 890 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 956 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rxbf: 31 passed; not applicable: frozen, levels, faults

R26 took 16 minutes. Its report marks the run as a release, and its figures
equal R25's. A release of a block over 10,000 cells leaves the kit's extra
DRC rules out; R24 and R25 ran them and found no marker.

4. Not checked
===============

The DRC ran with the main and extra rules but without the density rules
and fill, and treats the SRAM macros as the kit's black boxes. The sign-off's
RTL comparison settled 67 of 50,287 compare points by 20,000 random cycles.
The lock check compares the project with the locked limits only where those
are present beside the checkout.
