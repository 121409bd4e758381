=============================================================
R47 onwards: power recovery by clock gating, release 2.0
=============================================================

1. Figure and baseline
======================

Releases 1.0 to 1.3 give their power as the average over the whole
workload run of the testbench (476 us), of which the first 328 us load the
tables over the ring and only the last 133 us beamform. From release 2.0 the
sign-off's power check counts the run between its own
``FIGURE workload_from_ns`` and ``FIGURE workload_to_ns`` lines, the
beamforming lines alone, and that figure is the block's operating power
(Specification, section 15). The whole-run figure is still measured, by the
power check alone with ``signoff/<design>_wholerun.toml``.

R47 and R48 measured release 1.3 with the new window: the power check alone
(``signoff run signoff/<design>.toml --only power -j 4``) on the main build's
finished layouts of release 1.3 (the build of f0ca5f0, unchanged since), with
the configurations that commit 9886b6d holds, which differ from release 1.3's only by the
window, the goal and the frozen section. The tables by unit below come from
``make power-table`` (``scripts/power_table.py``) on each run's instance
report and the final netlist.

=====  ========  ======  ===============  =================  =========
Run    Commit    Design  Operating power  Whole run (R42/43)  Time
=====  ========  ======  ===============  =================  =========
R47    9886b6d   rxbf    101.45 mW        54.1 mW             2 min 20 s
R48    9886b6d   rxbf8   132.22 mW        66.3 mW             2 min 48 s
=====  ========  ======  ===============  =================  =========

Both equal the figures that the plan quotes for release 1.3 (101.4 and
132.2 mW). The power check's own groups for R47 were 47.24 mW sequential,
22.81 mW macros, 15.97 mW clock and 15.43 mW combinational; for R48 64.92,
22.86, 21.33 and 23.11 mW.

In the tables, a flop is gated when a clock gate stands between it and the
clock port. Clock buffers are split into those ahead of every gate
(Ahead) and those behind a gate (Behind). A buffer ahead of the gates
counts for a unit when every sink below it is that unit's, and for the
clock trunk otherwise. Cells that carry no unit in their name (synthesized
logic, repair buffers) take the unit of the cells they drive. Rebuffers are
the placement repair's ``rebuffer*`` cells, hold buffers the ``hold*``
cells. Release 1.3's rxbf (R47) by unit, in mW at the typical corner over
the beamforming window:

================  ======  ======  ========  ========  ========  =========  =======  ========  ========  =======  ========
Unit               Flops   Gated  Flops mW  Gates mW  Ahead mW  Behind mW  SRAM mW  Logic mW  Rebuf mW  Hold mW  Total mW
================  ======  ======  ========  ========  ========  =========  =======  ========  ========  =======  ========
lanes              5,056   4,604     19.72      0.11      0.56       3.78     0.00      6.03      1.82     0.02     32.06
windows              488       0      2.91      0.00      0.21       0.00    22.58      0.35      0.32     0.16     26.54
capture            2,744   2,712      3.75      0.05      0.06       0.47     0.00      1.25      0.53     0.75      6.86
delay generator    3,992   3,520      7.99      0.18      0.49       0.84     0.00      1.32      0.92     0.01     11.75
apodization        2,080   1,856      1.64      0.13      0.33       0.00     0.00      0.42      0.45     0.00      2.98
table memories         0       0      0.00      0.00      0.01       0.00     0.23      0.00      0.00     0.00      0.25
table ports          420       0      2.53      0.00      0.16       0.00     0.00      0.04      0.02     0.02      2.76
input register       386       0      2.20      0.00      0.34       0.00     0.00      0.08      0.00     0.27      2.89
reduction switch     216       0      1.85      0.00      0.20       0.00     0.00      0.46      0.01     0.01      2.52
line sequencer       135       0      0.83      0.00      0.04       0.00     0.00      0.11      0.04     0.00      1.02
ring crossing         97       0      0.50      0.00      0.06       0.00     0.00      0.00      0.00     0.00      0.57
ring node            240       0      0.10      0.00      0.04       0.00     0.00      0.00      0.00     0.00      0.14
registers            146       0      0.85      0.00      0.06       0.00     0.00      0.00      0.00     0.00      0.91
ring                   2       0      0.01      0.00      0.00       0.00     0.00      0.00      0.00     0.00      0.01
resets                 6       0      0.02      0.00      0.00       0.00     0.00      0.00      0.00     0.00      0.02
spare cells          388       0      2.33      0.00      0.02       0.00     0.00      0.00      0.00     0.00      2.35
clock trunk            0       0      0.00      0.00      7.81       0.00     0.00      0.00      0.00     0.00      7.81
total             16,396  12,692     47.24      0.47     10.41       5.08    22.81     10.07      4.11     1.25    101.45
================  ======  ======  ========  ========  ========  =========  =======  ========  ========  =======  ========

3,704 of 16,396 flops (22.6%) take a clock in every cycle, and the 180
clock gates hold the rest. rxbf8 of release 1.3 (R48):

================  ======  ======  ========  ========  ========  =========  =======  ========  ========  =======  ========
Unit               Flops   Gated  Flops mW  Gates mW  Ahead mW  Behind mW  SRAM mW  Logic mW  Rebuf mW  Hold mW  Total mW
================  ======  ======  ========  ========  ========  =========  =======  ========  ========  =======  ========
lanes              6,600   6,080     31.96      0.14      0.67       6.81     0.00     11.11      2.46     0.09     53.23
windows              488       0      3.26      0.00      0.23       0.00    22.63      0.19      0.23     0.22     26.75
capture            2,744   2,712      3.76      0.05      0.09       0.47     0.00      1.34      0.51     0.77      6.98
delay generator    4,336   3,552     11.88      0.23      0.83       1.45     0.00      1.99      1.00     0.06     17.45
apodization        2,144   1,856      2.33      0.13      0.39       0.00     0.00      0.75      0.70     0.02      4.31
table memories         0       0      0.00      0.00      0.01       0.00     0.23      0.00      0.00     0.00      0.25
table ports          420       0      2.55      0.00      0.14       0.00     0.00      0.07      0.03     0.04      2.83
input register       386       0      2.22      0.00      0.37       0.00     0.00      0.09      0.00     0.38      3.06
reduction switch     216       0      1.94      0.00      0.27       0.00     0.00      0.65      0.17     0.03      3.06
line sequencer       129       0      0.82      0.00      0.04       0.00     0.00      0.13      0.06     0.00      1.05
ring crossing         97       0      0.50      0.00      0.05       0.00     0.00      0.00      0.00     0.00      0.55
ring node            240       0      0.10      0.00      0.03       0.00     0.00      0.00      0.00     0.00      0.14
registers            146       0      0.85      0.00      0.06       0.00     0.00      0.00      0.00     0.00      0.92
ring                   2       0      0.01      0.00      0.00       0.00     0.00      0.00      0.00     0.00      0.01
resets                 6       0      0.02      0.00      0.00       0.00     0.00      0.00      0.00     0.00      0.02
spare cells          442       0      2.72      0.00      0.01       0.00     0.00      0.00      0.00     0.01      2.74
clock trunk            0       0      0.00      0.00      8.89       0.00     0.00      0.00      0.00     0.00      8.89
total             18,396  14,200     64.92      0.54     12.06       8.73    22.86     16.33      5.16     1.62    132.22
================  ======  ======  ========  ========  ========  =========  =======  ========  ========  =======  ========

4,196 of 18,396 flops (22.8%) take a clock in every cycle, behind 184 gates
for the rest.

2. Attempts
===========

Both goals were met at the second attempt, judged at the power check after
a full layout. Each row of the following table is one power check alone on
the main build's finished layouts, with ``make power`` and ``make
power-table`` at four threads.

=====  ========  ======  ================================================  ==========  ==========
Run    Commit    Design  Change                                            Operating   Goal
=====  ========  ======  ================================================  ==========  ==========
R49    69fd026   rxbf    RTL gates of Specification section 15.2 on the    91.23 mW    93.0 mW
                         layout flow of release 1.3
R50    69fd026   rxbf8   The same                                          121.20 mW   124.0 mW
R51    91ad5e4   rxbf    R49 with the spare flops on gated branches, the   86.23 mW    93.0 mW
                         tree's new slew aim and the spare flops at the
                         ends of the chains
R51    91ad5e4   rxbf8   The same                                          114.42 mW   124.0 mW
=====  ========  ======  ================================================  ==========  ==========

The RTL gates (R49) moved 1,730 flops behind a gate, and flop power fell
from 47.24 to 39.44 mW in rxbf. The input register gave 1.20 mW, the
windows 1.34 mW (their macros' power stayed at 22.56 mW, so no macro repeats
an access while idle), the table ports 1.45 mW, the reduction switch 1.60
mW, the apodization and delay states 1.63 mW and the ring crossing 0.48 mW.
The buffers ahead of the gates fell from 10.41 to 7.46 mW, since fewer
leaves are clocked in every cycle, and the trunk's share from 7.82 to 4.75
mW. The spare flops still drew 3.07 mW.

R51 added the second half: the spare flops' branches stopped 2.34 mW of flop
power and their leaves, and the slower slew aim of the tree (leaves sized
for 120 ps at the typical corner in place of the largest drive) cut the
clock buffers ahead of the gates to 5.57 mW and the trunk to 3.38 mW. The
sign-off's timing on R51 (``--only
constrained,clocks,slack,electrical,sdc,exceptions,structure,crossings``)
passed every item, with setup at +0.903 / +0.842 ns and hold at +0.032 /
+0.030 ns (rxbf / rxbf8).

rxbf after R51, by unit:

================  ======  ======  ========  ========  ========  =========  =======  ========  ========  =======  ========
Unit               Flops   Gated  Flops mW  Gates mW  Ahead mW  Behind mW  SRAM mW  Logic mW  Rebuf mW  Hold mW  Total mW
================  ======  ======  ========  ========  ========  =========  =======  ========  ========  =======  ========
lanes              5,056   4,604     19.60      0.11      0.68       3.33     0.00      6.05      1.94     0.04     31.76
windows              488     480      1.46      0.08      0.10       0.31    22.56      0.25      0.17     0.17     25.10
capture            2,744   2,712      3.77      0.05      0.12       0.44     0.00      1.26      0.47     0.83      6.94
delay generator    3,992   3,680      7.03      0.19      0.68       0.70     0.00      1.30      1.06     0.01     10.97
apodization        2,080   2,016      0.74      0.14      0.23       0.00     0.00      0.39      0.60     0.00      2.10
table memories         0       0      0.00      0.00      0.01       0.00     0.23      0.00      0.00     0.00      0.24
table ports          420     246      1.08      0.02      0.09       0.01     0.00      0.04      0.03     0.00      1.27
input register       386     384      0.98      0.00      0.00       0.20     0.00      0.08      0.00     0.27      1.53
reduction switch     216     178      0.72      0.01      0.04       0.03     0.00      0.08      0.01     0.02      0.92
line sequencer       135      46      0.59      0.01      0.05       0.01     0.00      0.08      0.04     0.00      0.76
ring crossing         97      76      0.06      0.00      0.00       0.00     0.00      0.00      0.00     0.00      0.07
ring node            240       0      0.10      0.00      0.03       0.00     0.00      0.00      0.00     0.00      0.13
registers            147       0      0.84      0.00      0.15       0.00     0.00      0.00      0.00     0.00      0.99
ring                   2       0      0.01      0.00      0.00       0.00     0.00      0.00      0.00     0.00      0.01
resets                 6       0      0.02      0.00      0.00       0.00     0.00      0.00      0.00     0.00      0.02
spare cells          388     388      0.00      0.01      0.01       0.00     0.00      0.00      0.00     0.00      0.03
clock trunk            0       0      0.00      0.00      3.38       0.00     0.00      0.00      0.00     0.00      3.38
total             16,397  14,810     37.02      0.62      5.57       5.03    22.79      9.54      4.32     1.34     86.23
================  ======  ======  ========  ========  ========  =========  =======  ========  ========  =======  ========

rxbf8 after R51:

================  ======  ======  ========  ========  ========  =========  =======  ========  ========  =======  ========
Unit               Flops   Gated  Flops mW  Gates mW  Ahead mW  Behind mW  SRAM mW  Logic mW  Rebuf mW  Hold mW  Total mW
================  ======  ======  ========  ========  ========  =========  =======  ========  ========  =======  ========
lanes              6,600   6,080     31.91      0.14      0.78       5.93     0.00     11.01      2.52     0.07     52.36
windows              488     480      1.80      0.08      0.11       0.32    22.61      0.07      0.08     0.22     25.30
capture            2,744   2,712      3.74      0.05      0.16       0.42     0.00      1.27      0.48     0.68      6.80
delay generator    4,336   3,712     10.92      0.25      1.07       1.24     0.00      1.99      1.02     0.04     16.53
apodization        2,144   2,016      1.34      0.15      0.39       0.00     0.00      0.73      0.69     0.02      3.31
table memories         0       0      0.00      0.00      0.01       0.00     0.23      0.00      0.00     0.00      0.24
table ports          420     246      1.10      0.02      0.16       0.01     0.00      0.04      0.03     0.00      1.36
input register       386     384      1.02      0.00      0.00       0.19     0.00      0.10      0.00     0.31      1.62
reduction switch     216     178      0.94      0.01      0.03       0.07     0.00      0.34      0.14     0.03      1.56
line sequencer       129      46      0.58      0.01      0.05       0.01     0.00      0.08      0.08     0.00      0.81
ring crossing         97      76      0.06      0.00      0.00       0.00     0.00      0.00      0.00     0.00      0.07
ring node            240       0      0.10      0.00      0.03       0.00     0.00      0.00      0.00     0.00      0.13
registers            147       0      0.84      0.00      0.13       0.00     0.00      0.00      0.00     0.00      0.97
ring                   2       0      0.01      0.00      0.00       0.00     0.00      0.00      0.00     0.00      0.01
resets                 6       0      0.03      0.00      0.00       0.00     0.00      0.00      0.00     0.00      0.03
spare cells          442     442      0.00      0.01      0.01       0.00     0.00      0.02      0.00     0.00      0.05
clock trunk            0       0      0.00      0.00      3.28       0.00     0.00      0.00      0.00     0.00      3.28
total             18,397  16,372     54.39      0.72      6.21       8.19    22.84     15.65      5.03     1.39    114.42
================  ======  ======  ========  ========  ========  =========  =======  ========  ========  =======  ========
