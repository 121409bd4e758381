===========================================
R21 and R22: sign-off at the frozen outline
===========================================

1. Runs
=======

Both runs rebuilt the design from the frozen RTL (f1f901f) with ``make
finish`` into ``build/pnr`` and ran the sign-off command whole, in both modes
at the three corners, with ``--record``. R21 took the flow of commit 6e10c27
and later with the port buffers, the blocked end rows, the frozen outline and
the supply connection of the new cells. R22 added rows cut 4 um from the
macros' east and west sides (commit 7ae11a6).

2. Result
=========

R21 passed every check but one:

::

    OPEN  drc          3 of 4 items passed, 2385 s
            fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell
            regions (different net) is 1.8 um' at (667.45, 1384.30) in rxbf,
            (667.45, 915.58) in rxbf

Both markers lie 0.87 um east of the macro column, at window 4 and at the
profile table. Rows stopped 2 um from a macro's side, so a cell's n-well came
within 1.8 um of the wells at the macro's edge. The rows now stop 4 um from
the sides. Before the whole run, the kit's well rules alone were run on the
new GDS and gave no marker. R22 then ended:

::

    PASS  drc          3 of 3 items passed, 2183 s
    PASS  mutants      2 of 2 items passed, 770 s
    SIGNOFF PASS rxbf: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

The main figures of the two runs follow.

====================================  ================  ================
Figure                                R21               R22
====================================  ================  ================
setup slack, worst (func, slow)       +0.694 ns         +0.866 ns
hold slack, worst (fast)              +0.019 ns         +0.026 ns
setup slack, shift (slow)             +5.918 ns         +6.589 ns
clock latency / skew (command)        1.736 / 0.235 ns  1.877 / 0.208 ns
clock slew at registers, typical      72 ps             77 ps
static drop, worst rail               0.099%            0.072%
power, workload at typical            50.6 mW           50.7 mW
utilization of the core, final        64.1%             64.1%
DRC markers                           2                 0
====================================  ================  ================

The project's own checks on R22's database all passed: insertion delay
1.999 ns and skew 0.242 ns at the slow corner (limits 3.0 and 0.6 ns), macros
clocked 0.018 to 0.130 ns early (at most 0.2 ns), hold buffers 4.03% of the
cell area (at most 8%), no TopMetal2 shape, nine scan chains shifted, and no
output unknown after reset.

After R22, ``make signoff`` ran as one command in a fresh clone at commit
c85ce45 (41 minutes): ``SIGNOFF PASS rxbf: 29 passed``, with the
record check holding all 21 figures of ``runs/signoff.csv`` and the
project's own checks and their failing cases passing.

3. Unchecked
============

The DRC ran without the density rules, which the command leaves to a
release with fill, and it treats the SRAM macros as the kit's black boxes.
The clock-tree figures of the project's check rest on the flow's nominal
extraction at every corner. The rtl check proved all but 64 of 50,287 compare
points, which rest on 20,000 random cycles (the lane multipliers).
