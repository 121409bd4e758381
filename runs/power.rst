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
