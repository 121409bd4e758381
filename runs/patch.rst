=============================================================
Runs R40 to R45: the error flag as a metal-only patch
=============================================================

1. Runs
=======

Release 1.3 makes STATUS bit 1 the error flag in rxbf and rxbf8 on the masks
of release 1.2, by rewiring spare cells (Specification, section 14). The
runs are given in the following table. Every run used four threads.

=====  ========  ==============================================================
Run    Commit    What was run
=====  ========  ==============================================================
R40    041df4a   rxbf, main build: ``make finish`` through the base and the
                 patch stage; sign-off ``--only frozen,equiv,rtl`` and
                 ``--only placement,antenna,lvs,routing`` (DRC stopped
                 unfinished, left to R42), ``make patch-paths``
R41    248d1cf   rxbf8, main build: the same, with the patch list that takes
                 the flag's Q and an inverter of group 96
R42    a3178f2   rxbf: ``make signoff SIGNOFF_FLAGS=--record`` as one command
                 in a fresh clone beside the locked limits, empty HOME
R43    05c4fa4   rxbf8: ``make DESIGN=rxbf8 signoff SIGNOFF_FLAGS=--record``
                 in the same way
R44    f0ca5f0   ``signoff run signoff/rxbf.toml --release`` on R42's build
                 brought to the commit of both records
R45    f0ca5f0   ``signoff run signoff/rxbf8.toml --release`` on R43's build
                 likewise
R46    78f2fe7   rxbf8: ``make DESIGN=rxbf8 checks`` on R43's build brought to
                 a commit with the clock-tree check's fix
=====  ========  ==============================================================

Continuous integration (``.ci/run`` in a fresh clone of 05c4fa4 with an
empty HOME) passed 28 of 28 steps in 16 min 16 s.

2. Base
=======

The base is rebuilt from the design's RTL list with the registers unit of
release 1.2, and is held to the sums of a clean build of 3ac82c1. Both
sums matched in every build of this record, for example in R42::

  check_base: build/base/synth/rxbf.v is the netlist of release 1.2 (cf2f4d54...3be75)
  check_base: build/pnr/rxbf_base.def is the def of release 1.2 (369e7820...756dc)

``make base-case`` moves one cell of a copy of the base DEF by one site and is
refused: ``check_base: build/base/case/rxbf_base.def differs from release 1.2``.

3. Patch and branches
=====================

The patch stage applies the committed list, cuts the old connections beside
their pins and routes the branches in a session that holds every other wire
(Specification, sections 14.3 and 14.4). It took three attempts, each on the
same patch lists, and the table below gives what each showed.

==========================================  ===================================================
Attempt                                     Seen
==========================================  ===================================================
1. Every wire held, the touched nets'       15 to 25 violations the router could not close, at
   own too, each touched net left with its  the held vias standing on pins that had left the
   tap pin and its new pins                 net; about 4 minutes a call
2. Touched nets keep their wire as the      0 violations in rxbf, but the router moved base
   router's own, Metal5 as the top layer    wire of touched nets to make way (a Metal3 jog on
                                            position bit 2 in rxbf8) and joined rxbf8's bit 3
                                            on Metal5 with a new Via3, Metal4 and Via4
3. As 2, in two phases: nets with base      0 violations, no new shape above Metal3, no base
   wire above Metal3 first with Metal5 as   shape moved but one Metal1 piece of 40 nm in rxbf
   the top, then the rest with Metal3 as    (kept as it was)
   the top; groups whose cuts leave no
   other spare untied; rxbf8's bit 3 taken
   by a spare of group 96 at its loads
==========================================  ===================================================

Two more causes were found on the way. The first spare group chosen in rxbf
(g084) has its tie chains running through the gates the patch takes, so the
cuts left three other spare inputs without their tie, and their new branches
crowded the gates' pins. Group 77 leaves none. And a Via1 that the router
drops at the end of a clipped Metal1 piece stood 175 nm from the pin, so the
clip gap on Metal1 is 0.3 um.

The stage's own check compares the patched DEF with the base. Its report in
R42::

  patch check: 16 nets with new wiring, 16 with new pins
  patch check: Metal1     20 shapes added,   16 removed
  patch check: Metal2    160 shapes added,   35 removed
  patch check: Metal3     77 shapes added,   17 removed
  patch check: Via1       17 shapes added,   13 removed
  patch check: Via2       46 shapes added,   10 removed
  patch check: PASS

The checks of the base layout list three wiring faults in each final
database: a ring of Metal1 on one spare tie net that release 1.2 already had,
and open ends of Metal3 where a cut wire meets a Via3 that the held layers
keep. They break no rule, and DRC is clean.

4. Sign-off
===========

R42 ended ``SIGNOFF PASS rxbf: 31 passed; not applicable: levels, faults,
record`` in 48 min 50 s, with the own checks 6 of 6, the cases 7 of 7 and the
views check 33 of 33 passing. Its frozen, equivalence and timing items::

  PASS  frozen       13 of 13 items passed
        cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 16
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 65 of 50322 compare points rest on 20000 random cycles
  PASS  slack        39 of 39 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed

R43 ended ``SIGNOFF PASS rxbf8: 31 passed; not applicable: levels, faults,
record`` in 62 min 32 s, with the frozen check 13 of 13 (19 nets rerouted),
equivalence 6 of 6, DRC and LVS clean. The project's clock-tree check then
failed in all six sessions, and so the command's exit status::

  FAIL annotation: 1 drivers without parasitics and 0 in part, 3972 open outputs left out

The one driver is ``spare_g095_tie1/L_LO``. rxbf8's patch takes every input
on that tie's net, so the net keeps its driver and no load, and the cut takes
its wire off: nothing is left to extract. The check now counts a driver whose
net has no load with the open outputs (commit 9ec4ad3). It
still fails when a load-carrying net (``error_next``) is taken out of the
slow SPEF, and passes in all six sessions on rxbf8's main build. The other
five own checks passed in R43, and make stopped there, before the failing
cases and the views check. R46 ran the own
checks again on R43's build, brought to commit 78f2fe7, which holds the fix
and changes no input of the layout: the own checks passed 6 of 6, the cases
7 of 7, the views check 33 of 33 and the floorplan check 19 of 19. The
one-command run was not repeated.

Commit f0ca5f0 adds both designs' recorded rows. R44, the release run of
rxbf on R42's build brought to that commit, ended ``SIGNOFF PASS rxbf: 32
passed; not applicable: levels, faults``, its record check holding 21 of 21
figures. R45, the release run of rxbf8 on R43's build brought to the same
commit, ended ``SIGNOFF PASS rxbf8: 32 passed; not applicable: levels,
faults``, its record check 21 of 21.

Continuous integration passed again in a fresh clone of d0c031d, 28 of 28
steps in 15 min 53 s.

5. Bench
========

The errorflag test (a valid error, position errors of one, two and four in a
cycle, reads of STATUS and both counters around each, clears at fourteen
offsets from an increment, a counter at 16'hFFFF and a core reset) runs in
the sign-off's bench within the valid run. Outside the sign-off it was run
as follows (main build, four threads).

==================================================  ============================================
Run                                                 Result
==================================================  ============================================
``make bench-flag``, RTL with the per-cycle check   pass
``make flag-base-case``, registers unit of 1.2      fails as it must: 32 errors, the first
                                                    ``STATUS reads 00000001, bit 1 expected 1
                                                    with 1 valid and 0 position errors``
``make gate-base-case``, base netlists              fails as it must, on both designs, the
                                                    same first error
``make gate-final``, final netlists                 pass on both designs, 4 and 11 s
``make flag-mutants``                               7 of 7 faults caught: no position term,
                                                    no valid term, position bit 0 only, no
                                                    clear, no reset, cleared by any register
                                                    write, set winning over clear
==================================================  ============================================

A fault list with one unchanged text made ``make flag-mutants`` fail
(``SURVIVED no_change``). The pictures ``rxbf_patch.png`` and
``rxbf8_patch.png`` show the used spares and the new wires of each design.

.. image:: rxbf_patch.png
   :width: 320

.. image:: rxbf8_patch.png
   :width: 320

6. Before and after
===================

The main figures of release 1.3 are given in the following tables against
release 1.2 (R36 and R37). Timing, power, drop and cells come from the
sign-off command, the clock tree and the hold buffers from the own checks at
the slow corner, and the new paths from ``make patch-paths`` on the same
layouts.

======================================  ==================  ==================
rxbf                                    1.2 (R36)           1.3 (R42)
======================================  ==================  ==================
Setup slack, func, slow                 +0.832 ns           +0.832 ns
Hold slack, fast                        +0.063 ns           +0.063 ns
Into the flag, setup slow / hold fast   --                  +3.797 / +0.262 ns
Flag to read data, setup / hold         --                  +4.891 / +0.510 ns
clk insertion / skew, slow              2.104 / 0.243 ns    2.104 / 0.243 ns
Power, workload at typical              54.2 mW             54.1 mW
Static drop, worst rail                 0.070%              0.070%
Hold buffers, share of cell area        3.95%               3.95%
Fill of the core after routing          66.1%               66.1%
Placed cells / cell area                71,057 /            71,057 /
                                        1,550,775 um2       1,550,775 um2
Synthesized cells, macros aside         45,590              45,577
Nets rerouted                           --                  16
Masks changed                           --                  Metal1, Via1, Metal2,
                                                            Via2, Metal3
======================================  ==================  ==================

======================================  ==================  ==================
rxbf8                                   1.2 (R37)           1.3 (R43)
======================================  ==================  ==================
Setup slack, func, slow                 +0.703 ns           +0.703 ns
Hold slack, fast                        +0.074 ns           +0.074 ns
Into the flag, setup slow / hold fast   --                  +3.245 / +0.331 ns
Flag to read data, setup / hold         --                  +4.836 / +0.568 ns
clk insertion / skew, slow              2.219 / 0.355 ns    2.219 / 0.355 ns
Power, workload at typical              66.4 mW             66.3 mW
Static drop, worst rail                 0.059%              0.059%
Hold buffers, share of cell area        4.34%               4.34%
Fill of the core after routing          66.2%               66.2%
Placed cells / cell area                88,471 /            88,471 /
                                        1,812,050 um2       1,812,050 um2
Synthesized cells, macros aside         58,714              58,510
Nets rerouted                           --                  19
Masks changed                           --                  Metal1, Via1, Metal2,
                                                            Via2, Metal3
======================================  ==================  ==================

The patch leaves every figure of release 1.2 in place but the workload's
power, which fell by 0.1 mW in both designs as the table's busy signal no
longer reaches the read multiplexer. The synthesis of the changed RTL gives
13 cells fewer in rxbf and 204 fewer in rxbf8; that netlist is compared, not
laid out.

7. Unchecked and open
=====================

- The per-cycle equality of STATUS bit 1 with the two counters is asserted
  only in ``make bench-flag``, on the RTL, since the sign-off's bench may not
  reach inside the design. The sign-off's runs compare bit 1 at every STATUS
  read served.
- No run makes eight position errors in one cycle, so bit 3 of rxbf8's
  position increment takes no part in a run. Equivalence covers it.
- The sign-off's mutant draw took no mutant in the flag's lines. Seven
  hand-made faults of the flag (``make flag-mutants``) are each caught by the
  errorflag test.
- The router moved one Metal1 piece of 40 nm on position bit 0 in rxbf; the
  stage keeps the base piece, and DRC is clean.
