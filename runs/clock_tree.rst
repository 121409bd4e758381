================================================
Clock tree at the corner parasitics (R22 layout)
================================================

1. Cause
========

The project's clock-tree check read the layout's nominal extraction at all
three corners, so the slow corner was timed with less wire capacitance and
the fast corner with more than the sign-off's corners use. It also judged
only ``clk``, and it took each macro's lead against the mean of every flop
of the block rather than against the registers that exchange data with that
macro.

2. Change
=========

Each session now reads the parasitics of its own corner, written by ``make
corner-spef`` from the nominal extraction: capacitance x 1.12 at the slow
corner (maximum RC), x 0.88 at the fast corner (minimum RC) and nominal at
the typical corner. These factors agree with the wire capacitance that the
sign-off command reported for run R22 at its corners (624.6, 557.7 and
490.8 pF, ratios 1.12 and 0.88). The check stops when the corner file is
missing, older than the extraction, scaled by another factor than the
Makefile gives, or leaves any driver fully or partly without parasitics.

Both ``clk`` and ``ring_clk`` are held to the insertion limit of 3.0 ns and
the skew limit of 0.6 ns at every corner and in both modes. A macro's lead
is the mean late arrival of the registers that launch its address, data,
byte mask and enables or capture its read data, less the macro's own late
arrival. Each window has 252 such registers and each table 106, all on
``clk``. The lead is limited to 0.2 ns at the slow corner and reported at the
others.

3. Run
======

``make check-clocks THREADS=4`` ran at commit b593173 on the finished
layout of the main build, in one session for each corner and mode. That
database was built by the layout flow of commit 7ae11a6 from the netlist of
the frozen RTL (f1f901f), and its DEF is byte for byte the one that run R22
signed off. The check ended ``check-clocks: 0 of 6 sessions failed``.

The figures are given in the following table, in ns from the clock port on
rising edges. Insertion is the latest sink under the late derate, and skew
is the spread over every sink of the clock under the late and the early
derate. The macro lead is the range over the ten macros.

========  =====  ==========  =========  =========  ==========  ================
Corner    Mode   Clock       Insertion  Skew late  Skew early  Macro lead
========  =====  ==========  =========  =========  ==========  ================
slow      func   clk         2.082      0.268      0.232       0.017 to 0.146
slow      func   ring_clk    0.584      0.010      0.008       no macros
slow      shift  clk         2.082      0.268      0.232       0.017 to 0.146
slow      shift  ring_clk    0.584      0.010      0.008       no macros
typical   func   clk         1.281      0.167      0.144       0.008 to 0.095
typical   func   ring_clk    0.361      0.006      0.005       no macros
typical   shift  clk         1.281      0.167      0.144       0.008 to 0.095
typical   shift  ring_clk    0.361      0.006      0.005       no macros
fast      func   clk         0.836      0.112      0.096       0.002 to 0.061
fast      func   ring_clk    0.233      0.004      0.003       no macros
fast      shift  clk         0.836      0.112      0.096       0.002 to 0.061
fast      shift  ring_clk    0.233      0.004      0.003       no macros
========  =====  ==========  =========  =========  ==========  ================

The two modes give the same arrivals, because shift mode sets only
``scan_mode``, which reaches the clock gates' test enables and no clock
path. The 16,008 flops (15,756 on ``clk``, 252 on ``ring_clk``) and the ten
macro clock pins were all timed. The slow-corner lines of the check were:

::

    PASS parasitics: build/pnr/rxbf_final_slow.spef, capacitance x 1.12 of the nominal extraction, x 1.12 expected
    PASS annotation: 0 drivers without parasitics and 0 in part
    PASS clk insertion delay: 2.082 ns, at most 3.0
    PASS clk skew: 0.268 ns late and 0.232 ns early over every sink, at most 0.6
    PASS clk macro lead: macros clocked 0.017 to 0.146 ns ahead of their registers' mean, at most 0.2

4. Before and after
===================

The following table sets the earlier figures on nominal parasitics beside
those on the corner parasitics (func mode). The nominal columns come from
the check of commit 2d973ce on the same database, as run after R22, and
for the lead against each macro's own registers from the new check run
once with the nominal extraction at both corners.

===============================  ==============  ==============  ==============  ==============
Figure (ns)                      Slow, nominal   Slow, max RC    Fast, nominal   Fast, min RC
===============================  ==============  ==============  ==============  ==============
clk insertion                    1.999           2.082           0.869           0.836
clk skew, late                   0.242           0.268           0.120           0.112
Macro lead, mean of every flop   0.018 to 0.130  not measured    0.009 to 0.057  not measured
Macro lead, own registers        0.017 to 0.139  0.017 to 0.146  0.001 to 0.065  0.002 to 0.061
ring_clk insertion               0.568           0.584           0.240           0.233
===============================  ==============  ==============  ==============  ==============

The slow corner loses 0.083 ns of insertion margin and 0.026 ns of skew
margin, and every figure stays within its limit.

5. Failing inputs
=================

The check was run once with bad parasitics in a results folder of its own:
the nominal file in place of the slow one, a typical file cut after its
first 2,000 nets, and no fast file. All three sessions failed:

::

    FAIL parasitics: build/clock_tree/bad_inputs/rxbf_final_slow.spef, capacitance x 1 of the nominal extraction, x 1.12 expected
    FAIL annotation: 64700 drivers without parasitics and 0 in part
    FAIL parasitics: no SPEF at build/clock_tree/bad_inputs/rxbf_final_fast.spef for the fast corner
    check-clocks: 3 of 3 sessions failed

With the cut file, the insertion delay at the typical corner read 0.934 ns
against 1.281 ns, which is the error that the annotation count guards
against. A fast file dated before the extraction and a session without a
capacitance factor each stopped the check as well (``is older than the
extraction`` and ``no capacitance factor given``).

The failing case of ``make case-clocks`` hangs window 0 on the clock port,
as before, and now also feeds the first ring register through 32 buffers.
It was refused as expected:

::

    FAIL clk skew: 2.061 ns late and 1.831 ns early over every sink, at most 0.6
    FAIL ring_clk insertion delay: 3.540 ns, at most 3.0
    FAIL ring_clk skew: 2.966 ns late and 2.604 ns early over every sink, at most 0.6
    FAIL clk macro lead: macros clocked 0.017 to 2.003 ns ahead of their registers' mean, at most 0.2

With an empty case file in its place, ``make case-clocks`` reported the case
as accepted and failed.

6. Not measured
===============

The corner files scale the capacitance only, and the resistance stays
nominal. The maximum-RC and minimum-RC corners are therefore approximations
of the flow's extraction rules, and the clock figures were not compared with
an extraction at those rules.

The lead is taken against the mean of each macro's registers. Against the
latest of them, window 2 is clocked 0.217 ns early at the slow corner, and
the largest such lead is 0.131 ns at the typical corner and 0.084 ns at the
fast one. Against the earliest of them, no macro is clocked more than
0.043 ns late.

The lead is judged under the late derate at both ends, and only at the slow
corner. Clock slew is not measured by this check. Coupling capacitance is
counted as grounded capacitance, so no crosstalk delay is included.
