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

=====  ========  ======  ===============  ==================  ==========
Run    Commit    Design  Operating power  Whole run (R42/43)  Time
=====  ========  ======  ===============  ==================  ==========
R47    9886b6d   rxbf    101.45 mW        54.1 mW             2 min 20 s
R48    9886b6d   rxbf8   132.22 mW        66.3 mW             2 min 48 s
=====  ========  ======  ===============  ==================  ==========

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

3. Clock tree, gate enables and rebuffers
=========================================

The first complete layouts of both designs (R51, with the clock-tree
changes) failed the project's clock-tree check at the slow corner after
extraction: skew over every sink 0.629 ns in rxbf and 0.621 ns in rxbf8
against 0.6, and macros up to 0.482 and 0.324 ns ahead of their own
registers against 0.2. The tree step sized its leaves for slew after it had
chosen each macro's feed, so a feed whose leaf was later sized up clocked
its macro 0.44 ns early (rxbf's profile table). Moving the sizing ahead of
the feeds (commit 0c5c00c) cured rxbf but left rxbf8's profile table port
0.46 ns late: an x2 leaf that also fed a macro's buffer drove 0.124 pF with
0.40 ns of slew at slow into the port's read gate. From commit f6394fb a
feed's driver is sized up with the macro's buffer as its load before the
macro's arrival is judged, and the tree's skew over every sink at
placement fell from 0.46 to 0.161 ns (rxbf) and 0.167 ns (rxbf8). The
project's clock-tree check on the finished layouts then gave the figures
below (main build at f6394fb, ``make checks``, slow corner, func and shift
alike).

=================================  =============  =============  =============  =============
Figure                             rxbf 1.3       rxbf 2.0       rxbf8 1.3      rxbf8 2.0
=================================  =============  =============  =============  =============
Insertion, clk                     2.104 ns       2.303 ns       2.219 ns       2.342 ns
Skew over every sink               0.243 ns       0.246 ns       0.355 ns       0.240 ns
Macro lead                         0.008..0.130   -0.052..0.067  -0.009..0.121  0.009..0.147
Leaf buffers x2 / x4 / x8          87/1208/927    1485/857/153   72/1641/888    2201/626/99
Worst leaf slew, typical, placed   0.082 ns       0.113 ns       0.064 ns       0.111 ns
=================================  =============  =============  =============  =============

The leaf counts and slews of release 1.3 are those of the same flow before
the change, on release 1.3's RTL (the leaf report is new in release 2.0).
Every gate stands at the root of its subtree: the tree step's gate report
lists each gate's single load on its output, and no gate drives more than
six pins. A spare branch gate has up to 47 buffers in five levels behind
it (the east area of rxbf) and none of its own ahead of it.

``make gate-enables`` times every gate's enable at each corner and mode. It
found no miss in either design (220 of rxbf's 228 gates timed and 8 spare
branch gates tied low; 232 of rxbf8's 240). The worst enable of each new
group, at slow for setup and at fast for hold, in func:

================================  ============  ============  ============  ============
Group                             rxbf setup    rxbf hold     rxbf8 setup   rxbf8 hold
================================  ============  ============  ============  ============
input register data               +2.552 ns     +0.434 ns     +2.692 ns     +0.392 ns
reduction cluster sums            +5.657 ns     +0.309 ns     +5.582 ns     +0.386 ns
reduction total                   +5.644 ns     +0.313 ns     +5.690 ns     +0.325 ns
window port (8)                   +2.586 ns     +0.356 ns     +1.848 ns     +0.315 ns
window read data (8)              +5.364 ns     +0.347 ns     +5.368 ns     +0.231 ns
delay state flags (per lane)      +1.741 ns     +0.437 ns     +2.075 ns     +0.418 ns
weight state flags (per lane)     +1.700 ns     +0.369 ns     +2.209 ns     +0.506 ns
table port address (2)            +3.622 ns     +0.280 ns     +4.304 ns     +0.335 ns
table port read data (2)          +4.064 ns     +0.515 ns     +4.363 ns     +0.517 ns
table port busy (2)               +3.254 ns     +0.416 ns     +3.181 ns     +0.504 ns
ring request fields               +4.399 ns     +0.468 ns     +3.553 ns     +0.314 ns
ring write data                   +4.509 ns     +0.442 ns     +4.919 ns     +0.420 ns
crossing captured request         +5.172 ns     +0.440 ns     +5.203 ns     +0.346 ns
crossing reply                    +4.449 ns     +0.457 ns     +4.530 ns     +0.412 ns
line parameters                   +3.765 ns     +0.852 ns     +3.923 ns     +0.833 ns
latency count                     +4.265 ns     +0.376 ns     +4.133 ns     +0.341 ns
output depth                      +3.235 ns     +0.573 ns     +3.076 ns     +0.501 ns
================================  ============  ============  ============  ============

Each new gate's worst enable path, setup at slow and hold at fast in func
(su and ho, in ns; rxbf8's paths carry the prefix ``u_rxbf.``; a lane gate
that only rxbf8 has shows -- for rxbf):

============================================================  =========  =========  =========  =========
Gate                                                          rxbf su    rxbf ho    rxbf8 su   rxbf8 ho
============================================================  =========  =========  =========  =========
``g_cluster[0].g_window[0].u_window.u_port_gate``             +2.829     +0.390     +2.666     +0.329
``g_cluster[0].g_window[0].u_window.u_read_gate``             +5.520     +0.358     +5.847     +0.233
``g_cluster[0].g_window[1].u_window.u_port_gate``             +2.731     +0.387     +2.336     +0.335
``g_cluster[0].g_window[1].u_window.u_read_gate``             +5.560     +0.347     +5.853     +0.231
``g_cluster[1].g_window[0].u_window.u_port_gate``             +2.687     +0.385     +2.631     +0.317
``g_cluster[1].g_window[0].u_window.u_read_gate``             +5.364     +0.420     +5.707     +0.299
``g_cluster[1].g_window[1].u_window.u_port_gate``             +2.630     +0.360     +2.503     +0.422
``g_cluster[1].g_window[1].u_window.u_read_gate``             +5.378     +0.411     +5.368     +0.451
``g_cluster[2].g_window[0].u_window.u_port_gate``             +2.586     +0.393     +2.631     +0.362
``g_cluster[2].g_window[0].u_window.u_read_gate``             +5.450     +0.380     +5.486     +0.362
``g_cluster[2].g_window[1].u_window.u_port_gate``             +3.127     +0.405     +2.428     +0.315
``g_cluster[2].g_window[1].u_window.u_read_gate``             +5.455     +0.463     +5.648     +0.303
``g_cluster[3].g_window[0].u_window.u_port_gate``             +2.699     +0.364     +1.967     +0.419
``g_cluster[3].g_window[0].u_window.u_read_gate``             +5.774     +0.354     +5.922     +0.263
``g_cluster[3].g_window[1].u_window.u_port_gate``             +2.645     +0.356     +1.848     +0.406
``g_cluster[3].g_window[1].u_window.u_read_gate``             +5.641     +0.412     +5.861     +0.279
``u_input.u_data_gate``                                       +2.552     +0.434     +2.692     +0.392
``u_line_seq.u_depth_gate``                                   +3.235     +0.573     +3.076     +0.501
``u_line_seq.u_parameter_gate``                               +3.765     +0.852     +3.923     +0.833
``u_line_seq.u_wait_gate``                                    +4.265     +0.376     +4.133     +0.341
``u_reduce.u_cluster_gate``                                   +5.657     +0.309     +5.582     +0.386
``u_reduce.u_total_gate``                                     +5.644     +0.313     +5.690     +0.325
``u_ring.u_cdc.u_captured_gate``                              +5.172     +0.440     +5.203     +0.346
``u_ring.u_cdc.u_reply_gate``                                 +4.449     +0.457     +4.530     +0.412
``u_tables.u_apod.g_lane[0].u_flag_gate``                     +1.850     +0.513     +2.539     +0.530
``u_tables.u_apod.g_lane[1].u_flag_gate``                     +2.100     +0.369     +2.259     +0.556
``u_tables.u_apod.g_lane[2].u_flag_gate``                     +1.821     +0.467     +2.209     +0.574
``u_tables.u_apod.g_lane[3].u_flag_gate``                     +1.700     +0.426     +2.398     +0.563
``u_tables.u_apod.g_lane[4].u_flag_gate``                     --         --         +2.361     +0.533
``u_tables.u_apod.g_lane[5].u_flag_gate``                     --         --         +2.224     +0.506
``u_tables.u_apod.g_lane[6].u_flag_gate``                     --         --         +2.247     +0.524
``u_tables.u_apod.g_lane[7].u_flag_gate``                     --         --         +2.348     +0.507
``u_tables.u_apod_port.u_address_gate``                       +3.856     +0.280     +4.304     +0.454
``u_tables.u_apod_port.u_busy_gate``                          +3.254     +0.416     +3.181     +0.508
``u_tables.u_apod_port.u_read_gate``                          +4.635     +0.515     +4.556     +0.536
``u_tables.u_delay_gen.g_lane[0].u_flag_gate``                +1.855     +0.479     +2.183     +0.418
``u_tables.u_delay_gen.g_lane[1].u_flag_gate``                +2.148     +0.437     +2.587     +0.447
``u_tables.u_delay_gen.g_lane[2].u_flag_gate``                +1.741     +0.556     +2.590     +0.564
``u_tables.u_delay_gen.g_lane[3].u_flag_gate``                +1.830     +0.532     +2.794     +0.522
``u_tables.u_delay_gen.g_lane[4].u_flag_gate``                --         --         +2.086     +0.559
``u_tables.u_delay_gen.g_lane[5].u_flag_gate``                --         --         +2.454     +0.570
``u_tables.u_delay_gen.g_lane[6].u_flag_gate``                --         --         +2.075     +0.532
``u_tables.u_delay_gen.g_lane[7].u_flag_gate``                --         --         +2.378     +0.538
``u_tables.u_profile_port.u_address_gate``                    +3.622     +0.350     +4.598     +0.335
``u_tables.u_profile_port.u_busy_gate``                       +3.385     +0.490     +3.276     +0.504
``u_tables.u_profile_port.u_read_gate``                       +4.064     +0.544     +4.363     +0.517
``u_tables.u_request_gate``                                   +4.399     +0.468     +3.553     +0.314
``u_tables.u_wdata_gate``                                     +4.509     +0.442     +4.919     +0.420
============================================================  =========  =========  =========  =========

The sample enable comes from the ``smp_valid`` pin within its 2.9 ns budget
and leaves 2.55 ns (rxbf) and 2.69 ns (rxbf8) at the input register's gate
at slow, which covers the gate's place in the tree.

The placement rebuffers were read on release 1.3's flow: 7,740 of rxbf's
final cells are ``rebuffer*`` cells of the timing-driven global placement's
own repair, most of them fanout trees under the Liberty limit of eight, and
30% of them the tree of the scan enable, which does not switch in func. Two
trials removed those with more than 1.0 ns (then 0.3 ns) of slack and
repaired again; the repair put 4,928 buffers back and setup fell to -0.92
ns before timing repair, and a third trial on single-load rebuffers saved
0.02 mW for -0.60 ns. Nothing was changed, and the 4.3 mW that they draw in
release 2.0 is the switching of high-fanout control nets.

4. Release 2.0 against release 1.3
==================================

R53 and R54 are the whole sign-off runs of release 2.0, each made by
``make signoff SIGNOFF_FLAGS=--record`` (``DESIGN=rxbf8`` for R54) as one
command in a fresh clone beside the locked limits with an empty HOME
(``runs/README.rst``). The tables by unit come from ``make power-table`` on
each run's instance report; the whole-run figures from ``make
power-wholerun`` on the main build, whose final DEF is byte-identical to the
runs'. rxbf of release 2.0 (R53), by unit:

================  ======  ======  ========  ========  ========  =========  =======  ========  ========  =======  ========
Unit               Flops   Gated  Flops mW  Gates mW  Ahead mW  Behind mW  SRAM mW  Logic mW  Rebuf mW  Hold mW  Total mW
================  ======  ======  ========  ========  ========  =========  =======  ========  ========  =======  ========
lanes              5,056   4,604     19.61      0.11      0.68       3.34     0.00      6.08      1.93     0.03     31.78
windows              488     480      1.46      0.08      0.09       0.31    22.56      0.24      0.18     0.21     25.13
capture            2,744   2,712      3.77      0.05      0.12       0.44     0.00      1.25      0.49     0.90      7.01
delay generator    3,992   3,680      7.03      0.19      0.68       0.70     0.00      1.33      1.06     0.01     10.99
apodization        2,080   2,016      0.74      0.14      0.23       0.00     0.00      0.39      0.62     0.00      2.13
table memories         0       0      0.00      0.00      0.01       0.00     0.23      0.00      0.00     0.00      0.24
table ports          420     246      1.08      0.02      0.09       0.01     0.00      0.04      0.03     0.00      1.26
input register       386     384      0.98      0.00      0.00       0.20     0.00      0.08      0.00     0.28      1.54
reduction switch     216     178      0.72      0.01      0.04       0.03     0.00      0.08      0.01     0.02      0.92
line sequencer       135      46      0.59      0.01      0.05       0.01     0.00      0.07      0.03     0.00      0.75
ring crossing         97      76      0.06      0.00      0.00       0.00     0.00      0.00      0.00     0.00      0.07
ring node            240       0      0.10      0.00      0.03       0.00     0.00      0.00      0.00     0.00      0.13
registers            147       0      0.84      0.00      0.15       0.00     0.00      0.00      0.00     0.00      0.99
ring                   2       0      0.01      0.00      0.00       0.00     0.00      0.00      0.00     0.00      0.01
resets                 6       0      0.02      0.00      0.00       0.00     0.00      0.00      0.00     0.00      0.02
spare cells          388     388      0.00      0.01      0.01       0.00     0.00      0.00      0.00     0.00      0.03
clock trunk            0       0      0.00      0.00      3.47       0.00     0.00      0.00      0.00     0.00      3.47
total             16,397  14,810     37.04      0.63      5.63       5.03    22.79      9.56      4.35     1.45     86.48
================  ======  ======  ========  ========  ========  =========  =======  ========  ========  =======  ========

1,587 of 16,397 flops (9.7%) take a clock in every cycle, against 3,704
(22.6%) in release 1.3, behind 228 gates (180 before). Against release
1.3, flop power fell by 10.20 mW, the buffers ahead of the gates by 4.78
mW and the logic by 0.51 mW, and the macros, rebuffers and hold buffers
moved by less than 0.3 mW each. The before-and-after figures of rxbf, release 1.3 from R42
and R47 and release 2.0 from R53:

================================  ==============  ==============
Figure                            Release 1.3     Release 2.0
================================  ==============  ==============
Operating power                   101.45 mW       86.48 mW
Whole-run power                   54.10 mW        37.61 mW
Clock power (sign-off's group)    15.97 mW        11.27 mW
Setup, slow, func                 +0.832 ns       +0.930 ns
Hold, fast                        +0.063 ns       +0.050 ns
Insertion, slow (own check)       2.104 ns        2.303 ns
Skew, slow (own check)            0.243 ns        0.246 ns
Static IR drop                    0.070%          0.058%
Hold buffers                      3.95%           4.94%
Fill, cells and macros            66.05%          66.10%
Cells synthesized, macros aside   45,577          44,513
Cells placed                      71,057          72,365
Clock gates                       180             228
Flops behind a gate               12,692          14,810
================================  ==============  ==============

The IR drop of release 1.3 is at its whole-run power, that of release 2.0
at its operating power, as the sign-off computes each.

rxbf8 of release 2.0 (R54), by unit:

================  ======  ======  ========  ========  ========  =========  =======  ========  ========  =======  ========
Unit               Flops   Gated  Flops mW  Gates mW  Ahead mW  Behind mW  SRAM mW  Logic mW  Rebuf mW  Hold mW  Total mW
================  ======  ======  ========  ========  ========  =========  =======  ========  ========  =======  ========
lanes              6,600   6,080     31.90      0.14      0.80       5.92     0.00     11.04      2.55     0.07     52.42
windows              488     480      1.80      0.08      0.09       0.32    22.61      0.07      0.08     0.24     25.30
capture            2,744   2,712      3.74      0.05      0.16       0.42     0.00      1.28      0.49     0.74      6.89
delay generator    4,336   3,712     10.92      0.25      1.07       1.24     0.00      2.00      1.09     0.03     16.61
apodization        2,144   2,016      1.34      0.15      0.39       0.00     0.00      0.75      0.72     0.02      3.36
table memories         0       0      0.00      0.00      0.01       0.00     0.23      0.00      0.00     0.00      0.24
table ports          420     246      1.10      0.02      0.16       0.01     0.00      0.05      0.03     0.00      1.37
input register       386     384      1.02      0.00      0.00       0.18     0.00      0.09      0.00     0.34      1.64
reduction switch     216     178      0.94      0.01      0.03       0.07     0.00      0.35      0.13     0.01      1.54
line sequencer       129      46      0.59      0.01      0.05       0.01     0.00      0.10      0.07     0.00      0.82
ring crossing         97      76      0.06      0.00      0.00       0.00     0.00      0.00      0.00     0.00      0.07
ring node            240       0      0.10      0.00      0.03       0.00     0.00      0.00      0.00     0.00      0.13
registers            147       0      0.84      0.00      0.13       0.00     0.00      0.00      0.00     0.00      0.97
ring                   2       0      0.01      0.00      0.00       0.00     0.00      0.00      0.00     0.00      0.01
resets                 6       0      0.03      0.00      0.00       0.00     0.00      0.00      0.00     0.00      0.03
spare cells          442     442      0.00      0.01      0.01       0.00     0.00      0.02      0.00     0.00      0.05
clock trunk            0       0      0.00      0.00      3.32       0.00     0.00      0.00      0.00     0.00      3.32
total             18,397  16,372     54.39      0.72      6.25       8.18    22.84     15.76      5.17     1.46    114.76
================  ======  ======  ========  ========  ========  =========  =======  ========  ========  =======  ========

2,025 of 18,397 flops (11.0%) take a clock in every cycle, against 4,196
(22.8%) in release 1.3, behind 240 gates (184 before). Flop power fell by
10.53 mW and the buffers ahead of the gates by 5.81 mW. The before-and-after
figures of rxbf8, release 1.3 from R43 and R48 and release 2.0 from R54:

================================  ==============  ==============
Figure                            Release 1.3     Release 2.0
================================  ==============  ==============
Operating power                   132.22 mW       114.76 mW
Whole-run power                   66.30 mW        48.04 mW
Clock power (sign-off's group)    21.33 mW        15.13 mW
Setup, slow, func                 +0.703 ns       +0.928 ns
Hold, fast                        +0.074 ns       +0.057 ns
Insertion, slow (own check)       2.219 ns        2.342 ns
Skew, slow (own check)            0.355 ns        0.240 ns
Static IR drop                    0.059%          0.057%
Hold buffers                      4.34%           4.36%
Fill, cells and macros            66.19%          65.67%
Cells synthesized, macros aside   58,510          57,412
Cells placed                      88,471          86,864
Clock gates                       184             240
Flops behind a gate               14,200          16,372
================================  ==============  ==============

The sign-off's power and goal items of the two runs:

::

  R53  power  total     86.48 mW on the run test=workload, mode func, corner typ_1p20V_25C
  R53  goals  power_mw  86.479 (at most 93)
  R53  goals  msps_per_lane  4.2573 (at least 4.25)
  R54  power  total     114.76 mW on the run test=workload, mode func, corner typ_1p20V_25C
  R54  goals  power_mw  114.76 (at most 124)
  R54  goals  msps_per_lane  4.2531 (at least 4.25)
  both: activity is counted from 328325 to about 460990 ns of the run's 476300 to 476400

The worst setup path of each design at slow in func runs from a macro's
read data to a read register that now stands behind its read gate, a
window's in rxbf and the apodization table port's in rxbf8:

::

  R53  setup/func/slow  +0.930 ns  g_cluster[2].g_window[0].u_window.u_sram.u_macro/A_DOUT[38]
                                   to g_cluster[2].g_window[0].u_window.read_data[38]/D
  R53  hold/func/fast   +0.050 ns
  R54  setup/func/slow  +0.928 ns  u_rxbf.u_tables.u_apod_sram.u_macro/A_DOUT[35]
                                   to u_rxbf.u_tables.u_apod_port.read_data[35]/D
  R54  hold/func/fast   +0.057 ns  u_rxbf.g_cluster[1].u_capture.buffer_words[17]/Q
                                   to u_rxbf.g_cluster[1].g_window[0].u_window.u_sram.u_macro/A_DIN[17]


5. Metal-only change on release 2.0
===================================

R55 tried the metal-only change stage on release 2.0, since its patch list
now carries a branch gate's enable: ``make ECO_PATCH=tests/cases/spare_patch_small.csv
finish`` at commit d835a67 in a build folder of its own, four threads, 2 min
15 s from synthesis. The list takes spare flop 0 of group 0 with a NAND2 and
an inverter of the same group, and turns on the west strip's branch by
moving its gate's enable to the tie-high beside it. The stage's lines:

::

  patch: 6 pins rewired on 5 cells, 1 of them implied by branch enables, 3 nets created
  branches: call 1 of the router in the lower phase leaves 0 violations
  splice: check_wiring counts 2 faults
  patch check: Metal1      6 shapes added,    7 removed
  patch check: Metal2     20 shapes added,   13 removed
  patch check: Metal3      8 shapes added,    6 removed
  patch check: Via1        6 shapes added,    4 removed
  patch check: Via2        5 shapes added,    4 removed
  patch check: PASS

The spare check with the same list passed 13 of 13 items, with the used
flop behind its branch gate, now on. The two wiring faults are open stubs
of the kind that release 1.3 left too. No sign-off ran on this layout; it
shows only that the stage serves release 2.0.

6. Runs of the release
======================

The runs that sign release 2.0 off are given in the following table. Each
used four threads.

=====  ========  ==============================================================
Run    Commit    What was run
=====  ========  ==============================================================
R53    f30d536   rxbf: ``make signoff SIGNOFF_FLAGS=--record`` as one command
                 in a fresh clone beside the locked limits, empty HOME, 46
                 min: ``SIGNOFF PASS rxbf: 30 passed; not applicable: frozen,
                 levels, faults, record``; own checks 6 of 6, cases 14 of 14,
                 views 33 of 33, floorplan 19 of 19
R54    f30d536   rxbf8: ``make DESIGN=rxbf8 signoff SIGNOFF_FLAGS=--record``
                 in the same way, 55 min: ``SIGNOFF PASS rxbf8: 30 passed;
                 not applicable: frozen, levels, faults, record``; own checks
                 6 of 6, cases 14 of 14, views 33 of 33, floorplan 19 of 19
R56    1874f7c   ``signoff run signoff/rxbf.toml --release`` on R53's build
                 brought to the commit of both records, 24 min: ``SIGNOFF
                 PASS rxbf: 31 passed; not applicable: frozen, levels,
                 faults``, record 21 of 21
R57    1874f7c   ``signoff run signoff/rxbf8.toml --release`` on R54's build
                 likewise, 29 min: ``SIGNOFF PASS rxbf8: 31 passed; not
                 applicable: frozen, levels, faults``, record 21 of 21
=====  ========  ==============================================================

Both clones built the same netlists and final DEFs as the main build of
f6394fb, byte for byte. Continuous integration
(``.ci/run`` in a fresh clone of a5ad9d4 with an empty HOME) passed 32 of 32
steps in 17 min 6 s while R53 shared the machine. The release runs leave
out the kit's extra DRC rules, as the command does for a release of over
10,000 cells; R53 and R54 ran them.

rxbf8's draw of control mutants caught 19 of 20 (release 1.3: 20 of 20).
The survivor holds the lane's access-read flag out of the synchronous core
reset (``rtl/rxbf_lane.v``, line 180). The flag is loaded from the issue
stage in every other cycle, and that stage is cleared by the same reset, so
the mutant differs only in the first cycle of a reset that lasts longer
than one cycle, which the core reset's synchronizer always gives. That is
an argument, not a proof, and the testbench is locked in this release, so
no test was added. The draw of rxbf, and the all-module draw of rxbf8, keep
the survivors of release 1.3.
