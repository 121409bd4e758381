================================================
Closure after R22: findings settled on the block
================================================

1. Scope
========

After run R22 signed the block off, a reading of the repository found the
points below. Each got its change and a covering run, listed here. None of
them changed a gate of the design: the layout of R22 stands, and the whole
sign-off run at the end of this record was made on it.

====  ===============================================  =============================
Item  Finding                                          Record
====  ===============================================  =============================
1     Mutant score exactly at its bar (26 of 30)       runs/mutants.rst
2     First output of a line needs two reads (D18)     Design review, D18
3     Clock-tree check on nominal parasitics, func     runs/clock_tree.rst
4     Output rate stated as one per input sample       section 2
5     LANES = 8 claim without a committed run          section 3
6     Reset pins untimed in shift                      section 4
7     Assertions firing from a random start            section 5
====  ===============================================  =============================

2. Output rate
==============

The README and the Specification, section 1, said that the block gives one
beam sample for every input sample. At LANES = 4 one output leaves every 8
cycles and the depth advances by 2 input samples, which is 17 MS/s for the
block and 4.25 MS/s per lane. The README, the Specification, the Interface
(section 1) and the Integration Notes now give that figure.

3. LANES = 8
============

``make bench-lanes8`` builds the RTL at LANES = 8 and runs every run of the
sign-off bench on it in the simulator. A first version set LANES through a
testbench parameter (commit bfa8819), which the sign-off's design check
refuses, because its mutant and netlist runs build the design without
parameters. The testbench now builds the design with its own parameters, and
the target adds a configuration outside the bench files that sets LANES = 8
on the instance, while the testbench expects 8 lanes and fails when CONFIG
reports another count. Result at commit 972c31f::

    bench_lanes8: 12 passed, 0 failed

The workload run printed ``FIGURE lanes 8``, 4,096 beam samples in 16,372
cycles, which is 4.25 MS/s per lane. Without the configuration every run
failed on the lane count that CONFIG reports. LANES = 8 was not synthesized
or laid out again; its cell count is the first synthesis's 58,517
(Specification, section 2). The design review's D1 row now names this target.

4. Reset pins in shift
======================

In scan mode each reset pin clears its registers directly, past the
synchronizers. The shift constraints bound both reset trees by 20 ns and
check no removal. The exception now rests on a written test protocol, beside
it in the shift constraints and in the Integration Notes' test section: a
reset pin changes only while both clocks are stopped, in shift and in
capture, and the next clock edge comes at least 20 ns after the change. The
shift simulation of the chains holds both resets high throughout and does
not exercise the protocol.

5. Assertions from a random start
=================================

The immediate assertions of the lane (port reads as planned, lane sum after
C + 7 cycles) and of the delay generator (write-back against the next step,
preload against write-back) were qualified by ``core_srst_n`` alone. From a
random start state of the registers they fired before the synchronous reset
had reached the registers. Each module now holds its checks off with a
flag that starts at 0 and rises once ``core_srst_n`` has been low at a clock
edge. A first version kept the flag behind a SYNTHESIS switch (commit
50c9fbc), which the sign-off's design check refused because one tool then
reads other code than another; the flag is now plain RTL (commit 51a949a).
It feeds the assertions alone, so synthesis removes it, with a warning that
cells hold no start value. The synthesized netlist after either change is
byte-identical to the one before (sha256 cf2f4d54... for all three), so the
layout of R22 is the layout of the new RTL.

``make bench-random`` runs the workload, resets, crossing and registers
runs from a random start state of every register of the design, for seeds 1
to 3. On the RTL before the change, two of its three workload runs (seeds 1
and 2) failed on the lane's assertions at rxbf_lane.v lines 461 and 469,
while their logs still ended in BENCH PASS, and the target ended with
``bench_random: 1 passed, 2 failed``. On the RTL after the change (commit
bfa8819)::

    bench_random: 12 passed, 0 failed

The random start covers the registers below the design's top, not the
testbench's own state, and uses two-state values.
