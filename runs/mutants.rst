====================================================
Mutant survivors and the bench runs that answer them
====================================================

1. Runs
=======

The whole sign-off run R22 caught 26 of the 30 mutants drawn over all modules,
exactly its bar, and 18 of the 20 drawn in control logic. Mutants 7, 10, 17
and 22 (all modules) and 93 and 106 (control) survived. Each got a test
derived from the Arandal-RXBF Interface, and where the Interface left the
outcome open, the bound that the design keeps was added to it (sections 7.3,
8 and 9). The new tests are given in the following table.

========  ==================================================================  ============
Run       Test                                                                Mutants
========  ==================================================================  ============
priming   Lines from idle at L = 32 and at L = max(di) + 16, with every       none, D18
          channel's first sample at each place in its word
priming   Aborts in every cycle of two output periods with weights and        106, 22
          samples at full scale, STALE_COUNT checked after each one
longline  Entries that the line has read rewritten after cycle 90 and after   7, 10
          cycle T(n) + 31 - C, the first frame timed to the ring edge
preload   Table reads at 100 ns while all 32 channels change segment and      10
          zone together at the shortest length
resets    Core reset released at every clk edge between two ring edges,       17
          with the first request and the first line start it allows
========  ==================================================================  ============

The scores come from the following command, run on the bench of commit
624eb66 and the RTL as of commit 51a949a.

::

    signoff run signoff/rxbf.toml --only design,bench,mutants,coverage --out build/tb_work/signoff -j 4

2. Result
=========

The command ended as follows.

::

    PASS  mutants      2 of 2 items passed, 320 s
            note: survivor 10 (all): rtl/rxbf_table_arbiter.v:38: ...masked_prefix[31]
            stuck at 0 as the condition of 'use_masked ? masked_prefix : request_prefix'
            note: survivor 22 (all): rtl/rxbf_lane.v:299: g_lane[0].u_lane.line_start_now
            stuck at 0 in '~line_start_now', in the logic of g_lane[0].u_lane.interp_valid
            note: survivor 93 (control): rtl/rxbf_delay_gen.v:91: u_line_seq.phase[0] stuck
            at 1 as the condition of 'current_valid_all[phase]'

The figures before and after are compared in the following table.

==============================  ====================  ====================
Figure                          R22                   624eb66
==============================  ====================  ====================
Mutants caught, all modules     26 of 30              28 of 30
Mutants caught, control         18 of 20              19 of 20
Line coverage                   99.7%                 99.75%
Branch coverage                 99.5%                 99.46%
Bench runs                      11                    12
Bench time, all runs            20.1 s                14.0 s
==============================  ====================  ====================

The command's gate-level group (``--only gatesim``) then ran the twelve runs
on the synthesized and the final netlist, and all 24 passed.

The draw gave the same mutants as R22. The failing lines of the three that
are now caught, from the command's log of each mutant, follow.

::

    7    test=priming   ERROR at 152315.000 ns: STALE_COUNT reads 26 after an abort
                        in line cycle 817, expected 24
    17   test=resets    ERROR at 437987.500 ns: status 00 for a request ending
                        before the third ring edge after release
    106  test=priming   ERROR at 146295.000 ns: STALE_COUNT reads 10 after an abort
                        in line cycle 848, expected 12

Mutant 7 makes one channel of the apodization unit ask for its next entry
again and again, so its extra fetches are in flight at an abort. Run alone on
the same build of the mutated model, the long line fails on it too, at depth
3000, where the channel takes the weight that was rewritten after its fetch.
Mutant 17 releases the core reset synchronizer one clk cycle early, so a
request one ring edge before the stated boundary is served. Mutant 106 lets
lane 1 keep two of the three reads that a line start marks stale.

3. Survivors
============

**Mutant 10** makes the profile port's arbiter grant the lowest requesting
channel first instead of the channel after the last grant. It was tried with
the long line's rewrites at both fetch bounds, the preload run's lines with
all 32 channels changing together at the shortest length and its line starts
across the preload, and the priming run's aborts. Only the order of fetches
changes, and the Interface leaves that order free. Each channel asks for at
most one fetch per table in 48 cycles, and 32 fetches take at most 43 cycles,
so a lowest-first order also keeps every bound that the Interface states. A
simulation of the preload run with the change made by hand in a copy of the
RTL, with the table reads printed, gave the last preload read in cycle 90 and
the latest refill read at T(n) + 23 in both designs.

**Mutant 22** lets lane 0's interpolation stage run on through a line start.
It was tried with the priming run's aborts in every cycle of two output
periods at full-scale weights, the preload run's aborts, and the registers
run's line start in every cycle. The surviving product reaches lane 0's
accumulator within five cycles of the line start. The output registers load
only at output times, and the old line's output in cycle 0 of the new line was
loaded before. The new line's first output comes at least 144 cycles later,
and its phase-0 product replaces the accumulator, so no port shows the
product.

**Mutant 93** makes lane 3 of the delay generator read the current-entry flag
of the odd member of each pair of channels. It was tried with the preload
run's line starts at every cycle offset across the preload, the priming run
at L = 32, and the boundary run. The flags of a line's channels differ only
while the preload fills the current entries, which ends by cycle 90. The first
step of a line, the priming step of phase 0, comes in cycle 4L + 2 - 2C, at
least 114 at L = 32, so every flag is set when a step reads it. Only a line
latency far below the Interface's minimum of 32 brings a step into the
preload, and the data of such a line is undefined.

4. What was not checked
=======================

The scores are at LANES = 4, the design's value. The bench builds the design
with its own parameters, because the mutant and netlist runs of the sign-off
command cannot take a parameter. ``make bench-lanes8`` sets LANES = 8 by a
configuration outside the sign-off's bench files (commit 972c31f), and there
all twelve runs, the new ones included, passed in the simulator. Mutants were
not drawn at LANES = 8. The priming run checks outputs 0 and 1 at the lowest
latencies that the Interface allows, not at the lower bound of the
Specification itself.
