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

5. Eight-lane derivative rxbf8
==============================

5.1 Runs
--------

The mutant check of rxbf8 caught 26 of the 30 mutants drawn over all modules,
exactly its bar, and 20 of the 20 drawn in control logic, on the bench as of
commit 8bbe76c. Mutants 7, 10, 11 and 15 (all modules) survived. Two of them
now fail the resets run, which gained the steps in the following table. Both
check rules that the Interface already states, so no document changed.

========  ==================================================================  ============
Run       Test                                                                Mutants
========  ==================================================================  ============
resets    Core reset asserted a quarter cycle after the rising edge that      7
          launches a nonzero beam sample, with beam_data checked at that
          cycle's falling edge
resets    CONTROL.enable written by the request whose last byte is at the     11
          third ring edge after release, a line start in the first cycle
          after its response begins, and the counters read after the line
========  ==================================================================  ============

The scores come from the following command, run on the working tree on top of
commit e01905b (committed as 6c44ea5), with OUT a folder of its own under
``build``. R29 repeated them on the committed bench.

::

    signoff run signoff/rxbf8.toml --only lock,design,bench,mutants,coverage --out OUT -j 4

5.2 Result
----------

The command ended as follows.

::

    PASS  mutants      2 of 2 items passed, 447 s
            note: survivor 10 (all): rtl/rxbf_window.v:33: u_rxbf.g_cluster[3].g_window[1]
            .u_window.write_candidates[1] stuck at 1 in '|write_candidates', in the logic
            of u_rxbf.g_cluster[3].g_window[1].u_window.write_wanted
            note: survivor 15 (all): rtl/rxbf_sync2.v:15: u_rxbf.u_ring.u_cdc
            .u_request_sync.sync inverted

The mutants report gives the two that are now caught, and their failing lines
follow.

::

    7,all,caught,test=resets,rtl/rxbf_reduce.v:85: u_rxbf.u_reduce.beam_data is never reset
    11,all,caught,test=resets,"rtl/rxbf_tables.v:55: u_rxbf.u_line_seq.line_begin inverted
                               in 'fetch_enable <= 1'b1;', in the logic of u_rxbf.u_tables.fetch_enable"

    7    test=resets   ERROR at 466445.700 ns: cycle 63463: beam_data 115078 and
                       beam_depth 0000 while not valid
    11   test=resets   ERROR at 470912.500 ns: STALE_COUNT reads 9, expected 0

The figures before and after are compared in the following table.

==============================  ====================  ====================
Figure                          8bbe76c               e01905b and bench
==============================  ====================  ====================
Mutants caught, all modules     26 of 30              28 of 30
Mutants caught, control         20 of 20              20 of 20
Line coverage                   99.75%                99.75%
Branch coverage                 99.46%                99.46%
Bench runs passed               12 of 12              12 of 12
Bench time, all runs            25.8 s                21.7 s
==============================  ====================  ====================

The resets run now simulates 471 us instead of 464 us. The bench time moves
with the load of the machine more than with that change. rxbf's own check
(the same command on ``signoff/rxbf.toml``, with an output folder of its
own) on the same tree kept its figures: 12 of 12 runs pass, 28 of 30 and 19 of 20 mutants with survivors 10, 22 and 93,
99.75% of lines and 99.46% of branches.

Mutant 7 drops the asynchronous clear of ``beam_data``, so a core reset that
comes after the edge of an output leaves the sample on the port with
``beam_valid`` low until the next edge. The earlier resets fell there only by
chance. Mutant 11 lets the table ports start fetching at the release of the
core reset instead of at the first ``line_begin``. The preload that this
starts takes 85 to 90 cycles, and the new step starts its line 45 cycles
after the release with the ring at 25 ns, so fetches are still in flight and STALE_COUNT is no
longer 0 after the first line.

5.3 Survivors
-------------

**Mutant 10** lets window 7 take a write in every cycle without a read or a
pending word. That write stores channel 28's most recently loaded word at the
address it was loaded for, because the buffer and its word index change only
at a load and every load's own write comes first. The macro therefore already
holds that word, unless the load's write was lost to a core reset, after which
the windows are undefined, or to a later load, which only a broken program
causes. A valid program reads only words of its own line that were written
before the read (Specification, section 8), so no port shows the extra writes.
Every run of the bench passed on the mutant, the new resets steps included.

**Mutant 15** inverts the synchronized request toggle. It is argued to be
invisible at the ports, as follows. The core acts only on a change of the
toggle, found by comparing the chain's last flop with a reference flop, and
the inversion reaches both, so every change stays in place. The reference is
cleared by the core reset, but the ring-ready flops are cleared with it and
mask the comparison for the two cycles in which the reference copies the
chain. Every run of the bench passed on the mutant. No proof of the argument
is kept in the project, so mutant 15 stays a listed survivor.

5.4 What was not checked
------------------------

The new step for mutant 11 runs the ring at 25 ns, as the whole resets run
does. At the nominal 100 ns ring clock the first line start that the
Interface guarantees to be taken comes 136 cycles or more after the release,
after the preload of the mutant has ended, and an earlier one may or may not
be taken.
The Interface gives only the nominal ring frequency, while the bench runs the
ring at 10, 25, 30 and 100 ns. The gate-level runs were not repeated with the
new steps. The argument for mutant 15 was not checked by a proof.
