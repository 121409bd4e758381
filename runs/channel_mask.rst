=============================================================
R67 onwards: channel mask ECO, release 3.1
=============================================================

1. Change and patches
=====================

Release 3.1 adds CHANNEL_MASK at 16'h0006 to both designs as an ECO on
release 3.0's final databases (Specification, section 17). ``rtl/`` and
``tb/`` stay as released, and the change is two patches that ``make
mask-src`` applies to copies of them. Their sizes are given in the
following table.

================================  ==========  =============  =========
Patch                             Files       Lines added    Removed
================================  ==========  =============  =========
``eco/channel_mask_rtl.patch``    8           72             4
``eco/channel_mask_tb.patch``     3           183            13
================================  ==========  =============  =========

The patched copy synthesizes at 6.25 ns to 45,157 cells for rxbf (release
3.0: 45,028 in the same build) and 58,150 for rxbf8.

2. ECO stage
============

The stage's figures for both designs, from the main build, are given in
the following table: rxbf at commit c3f8915 (the code of R71) and rxbf8 at
ddbcb99 (the code of R73). The
cone figures come from ``build/mask/pnr/cones.txt``, the others from the
logs of each step.

====================================================  ==================  ==================
Figure                                                rxbf                rxbf8
====================================================  ==================  ==================
Registers and gates added (flops, gates)              68, 6               72, 10
Registers changed                                     102                 166
Cone cells copied                                     313                 393
Base nets reused, proved equal                        134                 132
Nets equal on the patterns but not proved (copied)    3                   2
Ties added                                            36                  40
Start cells removed by the sweep                      168                 164
Gate and leaf buffers of the new gates                18                  26
Buffers for new loads on full base nets               10                  11
New cells placed                                      451                 552
Furthest legalization move                            71.6 um             103.2 um
Nets routed again, first route (new, rewired)         903 (451, 452)      1,081 (552, 529)
Repair before, setup and hold (flow's estimate)       +0.230, +0.032 ns   +0.934, +0.025 ns
Repair before, capacitance and fanout misses          1, 1                1, 2
Repair cells added, nets routed again after           8, 11               7, 11
DRC after detailed route, antenna faults              0, 0                0, 0
clk chains before                                     2,027 to 2,028      2,287 to 2,288
clk chains after                                      2,036 to 2,037      2,296 to 2,297
Start nets whose wiring is kept                       67,916 (98.76%)     81,833 (98.77%)
Start nets                                            68,771              82,853
====================================================  ==================  ==================

The changed registers of rxbf are the 64 flops of the four lanes'
``position_weight`` (the weight AND), the 32 of ``reply_hold`` (the core's
read multiplexer), and on ``ring_clk`` the ring node's ``status`` (2),
``state`` (3) and ``request_toggle`` (1), which follow the address map.
rxbf8 has eight lanes, so 128 weight flops, and its ring node's ``status``
counts both bits as in rxbf. Of the start nets whose wiring
changed, 452 changed pins and 235 kept their pins but were rerouted by the
detailed router beside the new wires (``make mask-wiring``).

3. Trial runs and what they found
=================================

R67 was the first whole pass of the stage on rxbf's main build. It placed
and routed clean, but the scan shift simulation failed on every ``clk``
chain at bit 8, the walking one:

.. code-block:: text

    scan chain 0: FAIL, 2036 flops, 24 of 52 bits wrong, first at bit 8
    scan chain 8: PASS, 254 flops, 52 bits out after 254 cycles

The copy gave every constant input the tie named by the netlist's net
rather than by the constant, so the 36 new flops without a reset had their
``RESET_B`` on a tie-low and stood in reset. Each constant now gets a tie
of its own value. In the same pass the new gates' flops arrived at 2.36 to
2.39 ns at slow, past the base's latest 2.325 ns, since a gate with its two
buffer levels takes about 0.72 ns from its source net; the stage's aim was
set from the measured delays.

R68, the next pass, failed the equivalence with the patched synthesis on
one register of 16,157:

.. code-block:: text

    fail registers: 1 of 16157 registers' next states differ from the
    synthesised netlist: u_ring.u_cdc.reply_hold[10]

A net of the read multiplexer had been taken from the base because it
matched a base net on every random pattern, while the two differ on a few
combinations that no pattern met. A base net now stands in only where both
depend on the same registers and ports, at most 16, and agree on every
combination of them. Three nets of rxbf fell back to being copied, and the
equivalence then passed.

R69, rxbf8's first pass, left four lanes' mask flops with a hold miss of
up to -0.421 ns and a clock of 2.851 ns, because their gates had taken a
source net 300 to 590 um away to meet the aim. The source is now chosen
within 400 um, with 0.1 ns for each millimetre in the aim, every gate
drives two buffer levels as the base's do, and a base net that feeds a new
cell is open to hold repair in front of that cell alone. The worst hold
then became +0.025 ns in the flow's estimate.

R72, rxbf8's first recorded run (a fresh clone of 2d3e90a), failed the
equivalence and the rtl check on one register of 18,187; rxbf8's main
build had not been through the equivalence check before:

.. code-block:: text

    fail registers: 1 of 18187 registers' next states differ from the
    synthesised netlist: u_rxbf.u_ring.u_node.status[0]

The ring node's status bit 0 changes only when address 16'h0006, the
dispatch state and the core reset flag meet, and none of rxbf8's 4,096
patterns met all three, so the stage kept the bit's old cone (rxbf's
patterns had met it). A second simulation on 16,384 patterns of other seeds
now serves the search for changed registers, while the reuse of base nets
keeps to the first patterns, so rxbf's cones stay exactly as they were.
rxbf8 then changes 166 registers, and R73 repeated the recorded run.

4. Clock
========

Each new gate takes its clock from the net of a base gate. The sources
chosen for rxbf are given in the following table, with the new flops'
arrivals at slow on the finished layout.

==========================================  =====  ========================  ==============  ==========  =================
Gate                                        Flops  Source nets               Source arrival  Distance    Flops at slow
==========================================  =====  ========================  ==============  ==========  =================
``u_line_seq.u_line_mask_gate``             32     ``clknet_leaf_11``        1.332 ns        352 um      2.077 to 2.111 ns
``u_ring.u_regs.u_mask_gate``               32     ``clknet_leaf_11``        1.332 ns        337 um      2.009 to 2.043 ns
``u_tables.u_apod.g_lane[i].u_mask_gate``   1      leaves 38, 66, 42 and 43  1.600 to 1.650  144 to 349  2.109 to 2.201 ns
==========================================  =====  ========================  ==============  ==========  =================

The base's flops and macro clock pins arrive between 1.964 and 2.325 ns at
slow, and every new flop lies inside that window. rxbf8's new flops arrive
between 2.135 and 2.409 ns, inside its base's 2.102 to 2.495 ns. The clock-tree check over
every sink at every corner and mode gives the following figures, against
release 3.0's.

=====================================  ===================  ===================  ===================  ===================
Figure at slow (ns)                    rxbf 3.0 (R62)       rxbf 3.1             rxbf8 3.0 (R63)      rxbf8 3.1
=====================================  ===================  ===================  ===================  ===================
Insertion, every sink                  2.325                2.340                2.495                2.498
Skew, every sink (late)                0.360                0.373                0.393                0.393
Macro lead                             0.098 to 0.170       0.098 to 0.170       0.010 to 0.116       0.006 to 0.117
=====================================  ===================  ===================  ===================  ===================

rxbf's latest arrival rose by 15 ps, where a new gate's input loads a base
tree net; the macro leads and their timed rule are unchanged.

5. Named paths
==============

``make mask-paths`` times the mask's paths on the finished layout at every
corner and mode for each grade. The worst setup at slow in func and the
worst hold over the corners are given in the following table for rxbf160
(6.25 ns), the tightest grade, and rxbf8 (7.35 ns). Every session of both
designs passed, shift included. With 4 ns of setup uncertainty on ``clk``
(``make mask-paths-case``) the report fails, on the mask bit's select at
-2.164 ns in rxbf and -1.497 ns in rxbf8.

=====================================  ==========================  ==========================
Path group (endpoints)                 rxbf160: setup, hold (ns)   rxbf8: setup, hold (ns)
=====================================  ==========================  ==========================
Weight AND (``position_weight``)       +4.009, +0.146              +4.929, +0.143
Mask bit select (``mask_out``)         +0.516, +0.386              +2.283, +0.363
Line copy (``line_mask``)              +4.549, +0.144              +5.607, +0.119
Mask register (``channel_mask``)       +4.010, +0.220              +4.840, +0.139
Read multiplexer to ``reply_hold``     +0.937, +0.132              +1.833, +0.220
Ring node ``status`` (``ring_clk``)    +97.504, +0.271             +97.247, +0.288
Ring node ``state`` (``ring_clk``)     +96.154, +0.273             +95.860, +0.303
Ring ``request_toggle``                +97.312, +0.258             +96.974, +0.248
Ring node read data (``held_data``)    +5.184, +0.258              +6.028, +0.268
New gates' enables (``GATE``)          +2.422, +0.556              +2.302, +0.450
=====================================  ==========================  ==========================

The gate enables of all 226 gates of rxbf, the six new ones included, were
timed at every corner and mode by ``make gate-enables`` with no miss; the
worst setup is +0.396 ns at slow (an apodization current gate, release 3.0:
+0.405 ns) and the worst hold +0.250 ns at fast. rxbf8's 242 gates, ten of
them new, have no miss either: +1.547 ns setup at slow and +0.249 ns hold at
fast, the new lanes' gates +2.302 ns. The new gates' groups give
+2.422 ns (``u_regs.u_mask_gate``), +2.738 ns (``u_line_mask_gate``) and
+3.141 ns (the lanes' gates) of setup at slow.

6. Sign-off runs
================

R70 signed off rxbf_mask on the main build at commit 7b73ab4 with every
check (``signoff run signoff/rxbf_mask.toml --out
build/signoff/rxbf_mask_try -j 4``, 43 min). All 31 judged checks passed;
the record check failed as it must before the first recorded run:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 226 s
            note: placement: frozen.except allows 168 changes
            note: clock_tree: frozen.except allows 92 changes
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  mutants      2 of 2 items passed, 2571 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rxbf_mask: run once with --record, and commit it
    SIGNOFF FAIL rxbf_mask (not signed off): 31 passed; failed: record

Its frozen figures are 459 cells added (the 68 flops, 6 gates, 313 cone
cells, 36 ties, 18 gate buffers, 10 buffers for new loads on full base nets
and 8 repair buffers for capacitance and slew), 168 removed (the sweep), 0
resized, 0 moved, and 1,314 nets rerouted by the sign-off's count, which
takes in every net whose wires differ at all. Hold at fast is
+0.030 ns (release 3.0: +0.036 ns) on the same path, the apodization
table's ``A_MEN``: the launch flop's output net lost 1.5 fF of wire where
the detailed router moved a neighbour, and the path arrives 3 ps earlier.

R71 is rxbf's recorded whole sign-off of release 3.1: ``make THREADS=4
SIGNOFF_JOBS=8 signoff SIGNOFF_FLAGS=--record SIGNOFF_TAG=record`` in a
fresh clone of c3f8915 beside the locked limits, with an empty HOME, as one
command, in 80 min. It rebuilt the base, held it to release 3.0, applied the
ECO and signed off both grades, then ran the project's own checks on the
ECO's layout. Its final DEF and netlist are byte-identical to the main
build's.

.. code-block:: text

    mask: base equal to release 3.0 (DEF and netlist by hash, 35 GDS layer lines)
    SIGNOFF PASS rxbf_mask: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS rxbf160_mask: 31 passed; not applicable: levels, faults, record
    own-checks: 6 passed, 0 failed
    check-cases: 15 passed, 0 failed
    check-views: 33 passed, 0 failed
    PASS lef pins: 468 pins with the same direction, use and shapes, size 1583.04 BY 2211.3
    check_floorplan: 20 passed, 0 failed

R73 is rxbf8's recorded whole sign-off: ``make THREADS=4 SIGNOFF_JOBS=8
DESIGN=rxbf8 signoff SIGNOFF_FLAGS=--record SIGNOFF_TAG=record`` in a fresh
clone of ddbcb99 the same way, in 51 min, after R72 had failed as section 3
gives. Its final DEF is byte-identical to the main build's.

.. code-block:: text

    SIGNOFF PASS rxbf8_mask: 31 passed; not applicable: levels, faults, record
    own-checks: 6 passed, 0 failed
    check-cases: 14 passed, 0 failed
    check-views: 33 passed, 0 failed
    check_floorplan: 19 passed, 0 failed

rxbf8's frozen figures are 559 cells added, 164 removed, 0 resized, 0 moved
and 1,579 nets rerouted. Its hold at fast fell from +0.056 ns to +0.026 ns,
on a scan link into the delay generator (``next_length[5]`` to
``step_length[0]``/SCD of lane 3), whose capture clock passes the tree net
``clknet_leaf_100_clk`` that feeds two of the new lanes' gates and so drives
more load.

Commit 12dccfc adds the three recorded rows and is release 3.1. The release
runs R74 (rxbf_mask) and R75 (rxbf160_mask) on R71's build and R76
(rxbf8_mask) on R73's build were made at that commit with ``signoff run
<configuration> --release --out build/signoff/<configuration>_release -j 8``.
R74 passed with every check, the record included:

.. code-block:: text

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rxbf_mask: 32 passed; not applicable: levels, faults

The release runs leave the kit's extra DRC rules out, as the command does
for a release of over 10,000 cells; the recorded runs ran them.

R75 and R76 passed in the same way (``SIGNOFF PASS rxbf160_mask: 32
passed`` and ``SIGNOFF PASS rxbf8_mask: 32 passed``, record 21 of 21 each),
in 14 and 18 min.

Continuous integration (``.ci/run`` with an empty HOME) passed 36 of 36
steps in a fresh clone of 7b73ab4 in 17 min 24 s, and 37 of 37 in a fresh
clone of bf63f2b, with the hand-made mask faults added, in 20 min 45 s while
R76 ran beside it.

7. Release 3.0 against release 3.1
==================================

The main figures of each configuration are given in the following table,
release 3.0 from R62 and R63 and release 3.1 from R71 and R73.

====================================  ============  ============  ============  ============  ============  ============
Figure                                rxbf 3.0      rxbf 3.1      rxbf160 3.0   rxbf160 3.1   rxbf8 3.0     rxbf8 3.1
====================================  ============  ============  ============  ============  ============  ============
Setup at slow, func (ns)              +1.330        +1.330        +0.230        +0.230        +0.945        +0.886
Hold at fast (ns)                     +0.036        +0.030        +0.036        +0.030        +0.056        +0.026
Operating power (mW)                  86.74         86.96         101.73        101.98        116.45        116.85
Static IR drop                        0.069%        0.069%        0.082%        0.082%        0.056%        0.056%
Throughput per lane (MS/s)            4.257         4.257         5.009         5.009         4.253         4.253
Clock insertion at slow (ns)          2.325         2.340         2.325         2.340         2.495         2.499
Clock skew at slow (ns)               0.360         0.373         0.360         0.373         0.393         0.392
Cells synthesized (sign-off count)    45,018        45,147        45,018        45,147        57,823        58,140
Cells placed                          71,191        71,482        71,191        71,482        85,743        86,132
Hold buffers                          3.91%         3.90%         3.91%         3.90%         3.67%         3.65%
clk chains                            2,027-2,028   2,036-2,037   2,027-2,028   2,036-2,037   2,287-2,288   2,296-2,297
Coverage, lines (%)                   99.758        99.760        99.758        99.760        99.757        99.760
Coverage, branches (%)                99.469        99.474        99.469        99.474        99.467        99.471
Mutants, all                          28/30         28/30         28/30         28/30         28/30         28/30
Mutants, control                      19/20         19/20         19/20         19/20         20/20         20/20
====================================  ============  ============  ============  ============  ============  ============

8. What went unchecked
======================

* The stage finds changed registers by random simulation; a change that no
  pattern meets would be missed by the stage and caught only by the
  sign-off's equivalence with the patched synthesis, which passed for both
  designs.
* The global route is judged by trial runs alone (+0.208 ns setup and
  +0.034 ns hold at global route for rxbf, from a trial that estimated
  parasitics in the routing session). That estimate changed the detailed
  route, so the stage keeps none.
* The sign-off's mutant draw takes none of the mask's lines, and the seven
  hand-made faults of ``make mask-mutants`` stand in. The lane mask bit's
  gate enabled in every cycle is invisible at the ports and is argued only.
* Two decap cells of rxbf's base were removed with the fillers and replaced
  by plain fill.
* The rtl check compares 68 of rxbf's register next states (the lane
  multipliers) by random runs, as for release 3.0.
* The resets run of the patched testbench still checks registers 1 to 5
  after a core reset; the mask's reset value is checked by the mask test.
