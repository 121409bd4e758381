===============================================================
R77 onwards: test-mode checks and throughput count, release 3.2
===============================================================

1. Change
=========

Release 3.2 keeps release 3.1's netlists and layouts. It changes simulation
code, the testbench's throughput count and one constraint comment, and
signs off rxbf_mask, rxbf160_mask and rxbf8_mask again.

The checks of the top (the table answer arrives with the lanes' copy of the
step), the apodization (the preload and a zone change never share the
current-zone bus) and the reduction (every lane completes its sum when the
schedule expects it) compare registers that only the synchronous core reset
clears. They were enabled by ``core_srst_n`` or ``core_rst_n`` alone. A
test-mode reset made with both clocks stopped clears only the asynchronous
registers, so from a random power-up state the reduction's check failed at
the first capture edge, and the top's where clocks pulsed during the reset.
The three checks now wait for a flag that is set once ``core_srst_n`` has
been low at a ``clk`` edge, as those of the delay generator and the lanes
already did, and the reduction takes ``core_srst_n`` for it. The channel
mask's RTL patch was rebased on the new files with the same changes, and
its testbench patch applies to the new bench unchanged.

The locked testbench now counts one output period for each measured beam
sample. A line's count is its last valid output less its first, plus C,
where it was plus 1, so that N outputs count N C cycles. Release 3.1's
records gave 2,048 samples in 16,356 cycles for rxbf (4.257 MS/s) and 4,096
in 16,372 for rxbf8 (4.253 MS/s), C - 1 cycles short for each of the four
measured lines. The rate of the schedule is exactly 136 MHz / (C x LANES),
4.25 MS/s, and 5.0 MS/s at 160 MHz.

The shift constraints' comment on the reset exceptions spoke of some
30,000 clear pins. ``make reset-clears`` follows each reset port through
the final netlist's logic to the asynchronous clears and counts them, as
given in the following table from the main build at commit dd5d656, whose
base netlists are release 3.0's by hash.

==================  ============  ============  ============  ============
Reset port          rxbf          rxbf_mask     rxbf8         rxbf8_mask
==================  ============  ============  ============  ============
``rst_n``           541           573           595           627
``ring_rst_n``      43            43            43            43
==================  ============  ============  ============  ============

The spare flops are 388 of rxbf's and 442 of rxbf8's counts, two of them
on ``ring_rst_n``. The exceptions themselves are unchanged.

2. Netlists
===========

The assertions' flag feeds nothing else, so synthesis removes it. The
synthesized netlists of the main build at commit 695afc3 were compared
byte for byte with those of a clean checkout of release 3.1's commit
12dccfc, built with the same ``make synth mask-synth`` and ``make
DESIGN=rxbf8 synth mask-synth``. The hashes are given in the following
table (first 16 hexadecimal digits of SHA-256).

==============================  ==================  ==================
Netlist                         Release 3.1         Release 3.2
==============================  ==================  ==================
rxbf, base synthesis            eef07e6c744694c7    eef07e6c744694c7
rxbf, channel mask synthesis    3094c4c6b55bdedf    3094c4c6b55bdedf
rxbf8, base synthesis           55d15839448635b4    55d15839448635b4
rxbf8, channel mask synthesis   88fb2b3300c2c32b    88fb2b3300c2c32b
==============================  ==================  ==================

The base final DEF and netlist of both designs then match release 3.0's
hashes, which ``make`` checks before the ECO, and the ECO ran on them
unchanged. No ECO of the layout was needed.

3. Test-mode runs
=================

``make bench-test-mode`` runs the test-mode bench of the Integration Notes,
section 9, from eight random start states in two forms each: the resets
fall and rise with both clocks stopped and 32 capture pulses follow, and in
the second form 8 pulses also come while the resets are low. It runs on the
RTL and on the channel mask's copy, at both values of LANES. At commit
dd5d656 all 64 runs pass. ``make test-mode-case`` applies
``tests/cases/test_mode_unguarded.patch``, which puts back the three
unguarded checks, and must see runs fail on the top's or the reduction's
check. It fails 9 of 16 runs for rxbf:

.. code-block:: text

    test-mode-case: failed as expected with tests/cases/test_mode_unguarded.patch: test_mode_case: 7 passed, 9 failed
      --seed 1 ...: rtl/rxbf_reduce.v:125
      --seed 6 ...: rtl/rxbf.v:225
      --seed 6 ... +capture_in_reset: rtl/rxbf.v:225

Without pulses in reset every seed fails at the first capture edge (60 ns),
on the reduction's check or, for one seed in each design, the top's. With
pulses in reset only one seed in each design fails, at the first pulse, on
the top's check. That form fails in about one start state in eight, as a
wider sweep of 100 seeds gave 12 (rxbf) and 11 (rxbf8).

4. Sign-off runs
================

R77 is the recorded whole sign-off of rxbf_mask and rxbf160_mask: ``make
THREADS=4 SIGNOFF_JOBS=8 signoff SIGNOFF_FLAGS=--record SIGNOFF_TAG=record``
in a fresh clone of dd5d656 beside the locked limits, with an empty HOME, as
one command, in 134 min (continuous integration shared the machine for its
first 32 min, and the kit's extra DRC rules took 62 min of it). It rebuilt
release 3.0's base, held it to release 3.0's hashes, applied the ECO and
signed off both grades, then ran the project's own checks. Its final DEF and
netlist are byte-identical to the main build's of release 3.1's layout.

.. code-block:: text

    mask: base equal to release 3.0 (DEF and netlist by hash, 35 GDS layer lines)
    SIGNOFF PASS rxbf_mask: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS rxbf160_mask: 31 passed; not applicable: levels, faults, record
    own-checks: 6 passed, 0 failed
    check-cases: 15 passed, 0 failed
    check-views: 33 passed, 0 failed
    PASS lef pins: 468 pins with the same direction, use and shapes, size 1583.04 BY 2211.3
    check_floorplan: 20 passed, 0 failed

Every recorded figure equals release 3.1's but the workload count, whose
rows changed as follows:

.. code-block:: text

    -rxbf_mask,bench_beam_cycles,16356
    +rxbf_mask,bench_beam_cycles,16384
    -rxbf_mask,msps_per_lane,4.25728
    +rxbf_mask,msps_per_lane,4.25
    -rxbf160_mask,bench_beam_cycles,16356
    +rxbf160_mask,bench_beam_cycles,16384
    -rxbf160_mask,msps_per_lane,5.00856
    +rxbf160_mask,msps_per_lane,5

R78 is rxbf8_mask's recorded whole sign-off, in a fresh clone of 72e5a77
with an empty HOME. While R77 ran the kit's extra DRC rules, ``make
THREADS=4 DESIGN=rxbf8 synth finish mask-final handoff`` built the layout
in that clone (12 min, the base again equal to release 3.0 by hash), and
``make THREADS=4 SIGNOFF_JOBS=8 DESIGN=rxbf8 signoff
SIGNOFF_FLAGS=--record SIGNOFF_TAG=record`` then found every stage done and
signed off in 70 min. Its final DEF is byte-identical to the main build's.

.. code-block:: text

    SIGNOFF PASS rxbf8_mask: 31 passed; not applicable: levels, faults, record
    own-checks: 6 passed, 0 failed
    check-cases: 14 passed, 0 failed
    check-views: 33 passed, 0 failed
    PASS lef pins: 468 pins with the same direction, use and shapes, size 1668.96 BY 2332.26
    check_floorplan: 19 passed, 0 failed

Its rows changed only in the workload count, 16,372 to 16,384 cycles for
4,096 samples and 4.25312 to 4.25 MS/s.

Commit a94d911 adds the three recorded rows and is release 3.2. The release
runs R79 (rxbf_mask) and R80 (rxbf160_mask) on R77's build and R81
(rxbf8_mask) on R78's build were made at that commit with ``signoff run
<configuration> --release --out build/signoff/<configuration>_release -j
8``, one at a time.

R79 passed with every check, the record included:

.. code-block:: text

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rxbf_mask: 32 passed; not applicable: levels, faults

R80 and R81 passed in the same way (``SIGNOFF PASS rxbf160_mask: 32
passed`` and ``SIGNOFF PASS rxbf8_mask: 32 passed``, record 21 of 21
each). The three took 22, 22 and 27 min, the first while continuous
integration shared the machine. Release runs leave the kit's extra DRC
rules out, as the command does for a release of over 10,000 cells; the
recorded runs ran them.

Continuous integration (``.ci/run`` with an empty HOME) passed 40 of 40
steps in a fresh clone of dd5d656 in 31 min 48 s, while R77 shared the
machine, and in a fresh clone of a94d911 in 29 min 0 s, while R79 shared
it.

5. Release 3.1 against release 3.2
==================================

The main figures of each configuration are given in the following table,
release 3.1 from R71 and R73 and release 3.2 from R77 and R78.

====================================  ============  ============  ============  ============  ============  ============
Figure                                rxbf 3.1      rxbf 3.2      rxbf160 3.1   rxbf160 3.2   rxbf8 3.1     rxbf8 3.2
====================================  ============  ============  ============  ============  ============  ============
Setup at slow, func (ns)              +1.330        +1.330        +0.230        +0.230        +0.886        +0.886
Hold at fast (ns)                     +0.030        +0.030        +0.030        +0.030        +0.026        +0.026
Operating power (mW)                  86.96         86.96         101.98        101.98        116.85        116.85
Static IR drop                        0.069%        0.069%        0.082%        0.082%        0.056%        0.056%
Beam cycles counted                   16,356        16,384        16,356        16,384        16,372        16,384
Throughput per lane (MS/s)            4.257         4.250         5.009         5.000         4.253         4.250
Cells added, removed, moved           459, 168, 0   459, 168, 0   459, 168, 0   459, 168, 0   559, 164, 0   559, 164, 0
====================================  ============  ============  ============  ============  ============  ============

6. What went unchecked
======================

* The test-mode bench runs on the RTL and the channel mask's copy, not on
  the final netlist. It checks the ports' reset values and that no output
  is unknown or active. It does not check that ``beam_valid`` stays low in
  capture: the registers that only the synchronous core reset clears keep
  their power-up state after a test-mode reset, and ``beam_valid`` rose in
  3 of rxbf's 8 start states. The Interface, section 8, does not say
  whether its reset outputs hold in test mode.
* With pulses while the resets are low, the unguarded checks fail in about
  one start state in eight, so ``make test-mode-case`` rests mostly on the
  form without such pulses, which fails for every seed.
* The flag of the guarded checks is set after a single ``clk`` edge with
  ``core_srst_n`` low, as a synchronous reset of one cycle clears the
  registers that the checks read.
* The final netlists of releases 3.1 and 3.2 were compared as the main
  build's and the fresh clones' outputs of the same commits' flows, not
  with files kept from release 3.1's runs, whose builds were no longer on
  the machine. The base netlists are held to release 3.0's recorded hashes.
* The base configurations rxbf, rxbf160 and rxbf8 were not signed off again;
  their records keep release 3.0's workload count.
