=============================================================
R58 onwards: fast speed grade rxbf160, release 3.0
=============================================================

1. Baseline at 6.25 ns
======================

R58 timed release 2.0's routed rxbf (the main build of 1874f7c, final DEF
sha256 45d92e08...) with rxbf160's functional constraints, by the
sign-off's timing group alone (``signoff run signoff/rxbf160.toml --only
timing -j 4``, at commit 93b1e8d). Hold does not depend on the period.

====================  ==========  ==========  ===========  =========
Parasitics            WNS (ns)    TNS (ns)    Endpoints    Hold (ns)
====================  ==========  ==========  ===========  =========
Sign-off extraction   -0.170      -17.84      320          +0.050
Flow extraction       -0.182      -12.26      204          --
====================  ==========  ==========  ===========  =========

The second row is ``scripts/report_setup_classes.tcl`` on the same layout
with the flow's own corner parasitics, which give the figures that the plan
quotes. The failing endpoints by class and the reconvergence credit of the
worst path of each class, from ``make setup-classes`` with the sign-off's
parasitics (first figure) and the flow's (second):

==============================================  ============  ================  ============
Class                                           Endpoints     Worst (ns)        Credit (ns)
==============================================  ============  ================  ============
Window read data (``read_data``, 8 windows)     252 / 180     -0.174 / -0.182   0.034
Lane ``product``                                4 / 6         -0.080 / -0.162   0.207
Delay generator ``writeback_end``               8 / 11        -0.072 / -0.120   0.034
Profile table read data                         48 / 4        -0.047 / -0.012   0.034
Apodization table read data                     8 / 0         -0.009 / --       0.054
Lane ``multiply_sample``                        0 / 1         -- / -0.071       0.180
Delay generator ``acc``                         0 / 2         -- / -0.031       0.053
==============================================  ============  ================  ============

The read paths are 308 of the 320. Each macro's feed leaves the tree near
its root, so the read path's launch and capture share only the first two
buffers and take 0.034 ns of credit. Window 4's macro clock arrives at
2.299 ns and its read register at 1.981 ns early, so the macro lags its
reader by 0.28 ns as the timer sees it:

.. code-block:: text

      2.061 ^ clkbuf_10_13__f_clk/X (sg13g2_buf_2)
      2.299 ^ macro_clock_buffer_window_4/X (sg13g2_buf_4)
      7.896 ^ g_cluster[2].g_window[0].u_window.u_sram.u_macro/A_DOUT[38]
      ...
      8.231 ^ g_cluster[2].g_window[0].u_window.read_data[38]$_DFF_P_/CLK
     -0.220    clock uncertainty
      0.034    clock reconvergence pessimism
     -0.321    library setup time
     -0.174    slack (VIOLATED)

The product path is the near-ripple 32-bit carry-propagate add, 5.3 ns of
data through about 30 cells, with the launch and capture under the same
pipeline gate (0.207 ns of credit). ``writeback_end`` starts at the line
sequencer's ``phase`` and selects, compares and adds, 5.45 ns of data, and
its launch and capture lie on unshared branches of the free clock.

2. Synthesis at 6.25 ns
=======================

rxbf is synthesized with ``constraints/rxbf160_func.sdc``. The figures
(from ``build/synth/results.rpt``; cells exclude the ten macros, area
includes them) and the starting fill over the frozen core of 3,420,530 um2:

=========================  =========  ============  =============
Netlist                    Cells      Area (um2)    Starting fill
=========================  =========  ============  =============
Release 2.0, 7.35 ns       44,513     1,768,958     51.72%
Release 2.0 RTL, 6.25 ns   44,633     1,769,305     51.73%
Release 3.0 RTL, 6.25 ns   45,018     1,775,792     51.92%
=========================  =========  ============  =============

Synthesis at the shorter period changes the cell area by 0.02%, and the two
RTL changes add 0.37% (section 4). The floorplan check holds the outline to
the frozen synthesis (51.97%) and bounds the starting fill at 54.6%.

3. Attempt 1: constraints at 6.25 ns and read-gate macro feeds
==============================================================

R59 built release 2.0's RTL at commit 3aa94af with synthesis and every
layout stage constrained at 6.25 ns, and each macro fed from the net of its
own read gate (Specification, section 16.4).

The first version of the feed hung one buffer on the read gate's net and
sized it by the lead. In the tree step's session all three corners are
loaded, and the pins' early arrivals it read were the fast corner's, so the
lead came out small and the largest buffer was kept. At the clock tree the
macros then arrived 0.43 to 0.70 ns ahead of the registers' mean, and the
skew over every sink was 0.777 ns on placement estimates, against 0.6. The
layout was not routed. The step now reads the lead from the timer's path
ends at the slow corner, and gives each macro a chain of one to five
buffers. The gate and its subtree add about 0.8 ns beyond the feed, so
three buffers served most macros.

With the chains the tree step reported leads of 0.077 to 0.235 ns on
placement estimates, and a skew over every sink of 0.434 ns. The routed
layout's own final timing was +0.233 ns setup and +0.063 ns hold, with one
overflow track and no routing violation. The sign-off's timing group at
6.25 ns passed every item:

.. code-block:: text

    PASS  slack        39 of 39 items passed, 178 s
    PASS  clocks       16 of 16 items passed, 502 s
    figures: period_ns=6.25 setup_slack_ns=0.20587 hold_slack_ns=0.056744

The project's clock-tree check passed at every corner and mode, with timed
leads of 0.106 to 0.155 ns at slow, insertion 2.266 ns and skew 0.467 ns.
So 160 MHz closed on the constraints and the feeds alone. The RTL changes of
attempt 2 were planned from the start, and were still made.

4. Attempt 2: the planned RTL changes
=====================================

R60 is the layout of commit c089d54 (the RTL of 8efac36), with the
lane's product add split across the multiply and product stages and the
delay generator's segment end selected a cycle ahead (Specification,
section 16.1). No layout input changed after that commit. It was built in
two folders, the main build and a second one, with equal final DEF and
netlist. Its figures:

==================================  ==============  ==============
Figure                              Attempt 1       Attempt 2
==================================  ==============  ==============
Flow's final setup, slow            +0.233 ns       +0.230 ns
Flow's final hold, fast             +0.063 ns       +0.038 ns
Sign-off setup at 6.25 ns           +0.206 ns       +0.230 ns
Sign-off hold                       +0.057 ns       +0.036 ns
Hold buffers                        4.12%           3.91%
Timed macro leads, slow             0.106-0.155 ns  0.098-0.170 ns
Insertion, slow                     2.266 ns        2.325 ns
Skew over every sink, slow          0.467 ns        0.360 ns
==================================  ==============  ==============

The product and ``writeback_end`` classes no longer come near the worst
path, and no endpoint fails at 6.25 ns in ``make setup-classes``. The timed
leads of R60 at the slow corner, from the clock-tree check:

=================  =======  =======  ======  ======  ===========
Macro              A_CLK    Read     Credit  Lead    Input slack
=================  =======  =======  ======  ======  ===========
Window 0           1.987    1.921    0.173   0.107   2.966
Window 1           1.986    1.930    0.173   0.117   1.156
Window 2           1.966    1.953    0.174   0.161   1.118
Window 3           1.964    1.951    0.174   0.160   1.937
Window 4           1.986    1.971    0.179   0.165   2.218
Window 5           1.983    1.969    0.179   0.165   1.724
Window 6           2.016    1.997    0.179   0.160   1.025
Window 7           2.036    1.962    0.172   0.098   1.096
Profile table      1.978    1.973    0.174   0.170   3.946
Apodization table  2.093    2.028    0.185   0.121   4.138
=================  =======  =======  ======  ======  ===========

All in ns. Read is the earliest early arrival of the macro's read registers,
and the input slack the worst setup slack at its A_DIN, A_ADDR, A_WEN and
A_MEN pins at 6.25 ns.

Every clock gate's enable was timed at each corner and mode at 6.25 ns by
``make gate-enables``, with no miss (220 gates timed, 8 spare branch gates
tied). The worst setup at slow and hold at fast of each group in func, from
``build/gate_enables/groups.txt`` (release 2.0's layout timed the same way
beside it, setup only):

================================================  =====  ==========  ==========  ===========
Group                                             Gates  Setup 3.0   Hold 3.0    Setup 2.0
================================================  =====  ==========  ==========  ===========
Apodization current segment                       32     +0.405      +0.467      +0.168
Apodization flags (per lane)                      4      +0.907      +0.556      +0.600
Delay flags (per lane)                            4      +1.162      +0.474      +0.641
Window port                                       8      +1.210      +0.250      +1.486
Input register data (``smp_valid``)               1      +1.520      +0.376      +1.452
================================================  =====  ==========  ==========  ===========

The other 23 groups have at least 1.5 ns. The apodization gates' enables
start at the line sequencer's ``phase``, whose register now loads
``step_phase_next``.

5. Sign-off of both grades
==========================

R62 cloned commit adebb65 into an empty folder beside the locked limits and
ran ``make THREADS=4 signoff SIGNOFF_FLAGS=--record SIGNOFF_TAG=record`` as one
command with an empty HOME. It built rxbf from the RTL to the GDS and the
hand-off views, signed it off as rxbf and then as rxbf160 on the same final
database, each into its own folder (``build/signoff/rxbf_record`` and
``build/signoff/rxbf160_record``), and ran the project's own checks. It took
93 minutes. The final DEF (sha256 191cefae...) and netlist (45e2b063...)
equal the main build's, which R60's figures come from.

.. code-block:: text

    SIGNOFF PASS rxbf: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS rxbf160: 30 passed; not applicable: frozen, levels, faults, record
    own-checks: 6 passed, 0 failed
    check-cases: 15 passed, 0 failed
    check-views: 33 passed, 0 failed
    check_floorplan: 20 passed, 0 failed

The sign-off figures of the two grades:

.. code-block:: text

    rxbf:    power_mw=86.743  period_ns=7.35 setup_slack_ns=1.33    hold_slack_ns=0.03634 msps_per_lane=4.2573
    rxbf160: power_mw=101.73  period_ns=6.25 setup_slack_ns=0.23001 hold_slack_ns=0.03634 msps_per_lane=5.0086

The worst setup path at 6.25 ns is window 7's read. Its macro hangs on the
net of its read gate (``clkbuf_leaf_17_clk``) through three buffers, so both
clock paths share nine cells and take 0.176 ns of credit:

.. code-block:: text

      1.5883 ^ clkbuf_leaf_17_clk/X
      2.0829 ^ macro_clock_buffer_window_7/X  (after two delay buffers)
      7.6545 ^ g_cluster[3].g_window[1].u_window.u_sram.u_macro/A_DOUT[34]
      7.6626 ^ clkbuf_leaf_17_clk/X           (capture, 6.25 ns later)
      7.8979 ^ g_cluster[3].g_window[1].u_window.u_read_gate.u_gate/GCLK
      8.2470 ^ g_cluster[3].g_window[1].u_window.read_data[34]$_DFF_P_/CLK
     -0.2200   clock uncertainty
      0.1757   clock reconvergence pessimism
     -0.3179   library setup time
      0.2300   slack (MET)

The worst hold, +0.036 ns at fast in both modes, is the apodization table's
``A_MEN`` from its port's ``sram_enable`` register, a macro input. The
static drop is 0.069% at 136 MHz and 0.082% at 160 MHz on the worse rail.
Coverage is 99.758% of lines and 99.469% of branches, and the mutants are
28 of 30 and 19 of 20, in both grades, with the survivors of release 2.0.
The comparison with the RTL proves 16,057 of 16,125 register next states;
the 68 others (the lane multipliers) rest on 64 random runs of 20,000
cycles, as before.

6. rxbf8
========

rxbf8 shares the lane, delay generator, line sequencer and tables RTL, so
it was rebuilt on its own constraints, flow settings and outline of release
2.0, at 7.35 ns with the feed chosen by arrival. Two faults showed on the
way, both in the project's own steps:

- The spare check looked for the scan mode multiplexer of each reset on the
  synchronizer's output net itself, and the rebuild had two repair buffers
  between them (``load_slew``, ``rebuffer``). The check now follows the
  net through buffers (commit 8ecdc58), and passes 13 of 13.
- R61, the first recorded run in a fresh clone (commits 8ecdc58 and
  68905b0), failed the sign-off's electrical check: ``port_buffers: 1 ports
  meet logic with no buffer or pad between: rst_n``. The setup repair of the
  clock-tree step had taken out the buffer of ``rst_n``. R61 was stopped.
  The step now gives an input port that repair leaves on logic a buffer of
  its own again (commit c62ffdd, ``port rst_n given its buffer again``).
  rxbf's layout is byte-identical with and without it.

6a. Release runs
================

Commit 4409fba adds the recorded rows of rxbf, rxbf160 (R62) and rxbf8
(R63) to ``runs/signoff.csv`` and is release 3.0. Each release run is the
sign-off command on a recorded run's build brought to that commit, with
an out folder of its own, so that the recorded run's reports stay:

=====  ============================================  ======  ==============================================
Run    Command, in the clone of                      Time    Verdict
=====  ============================================  ======  ==============================================
R64    ``signoff run signoff/rxbf.toml --release``   24 min  SIGNOFF PASS rxbf: 31 passed; not applicable:
       ``--out build/signoff/rxbf_release``, R62             frozen, levels, faults (record 21 of 21)
R65    ``signoff run signoff/rxbf160.toml            24 min  SIGNOFF PASS rxbf160: 31 passed; not
       --release``, ``--out                                  applicable: frozen, levels, faults (record
       build/signoff/rxbf160_release``, R62                  21 of 21)
R66    ``signoff run signoff/rxbf8.toml --release``  28 min  SIGNOFF PASS rxbf8: 31 passed; not applicable:
       ``--out build/signoff/rxbf8_release``, R63            frozen, levels, faults (record 21 of 21)
=====  ============================================  ======  ==============================================

Continuous integration (``.ci/run`` in a fresh clone of 4409fba with an
empty HOME) passed 33 of 33 steps in 17 minutes 50 seconds.

7. Release 2.0 against release 3.0
==================================

rxbf's figures before and after are given in the following table. Release
2.0's come from R53 (whole sign-off at 7.35 ns), R58 (its layout at 6.25 ns),
P2 (the power check of rxbf160's configuration on release 2.0's final
netlist, in a checkout of 1874f7c) and the project's checks on its main
build; release 3.0's from R62 and the main build of the same layout.

=============================================  ==================  ==================
Figure                                         Release 2.0         Release 3.0
=============================================  ==================  ==================
Setup at slow, 7.35 ns (rxbf)                  +0.930 ns           +1.330 ns
Setup at slow, 6.25 ns (rxbf160)               -0.170 ns           +0.230 ns
Failing endpoints at 6.25 ns, total            320, -17.84 ns      0, 0
Hold at fast                                   +0.050 ns           +0.036 ns
Insertion at slow, every sink                  2.303 ns            2.325 ns
Skew at slow, every sink                       0.246 ns            0.360 ns
Macro leads as timed, slow                     -0.293 to -0.048    0.098 to 0.170
Hold buffers                                   4.94%               3.91%
Cells synthesized (macros aside)               44,513 (7.35 ns)    45,018 (6.25 ns)
Cells placed (spares included)                 72,365              71,191
Starting fill                                  51.72%              51.92%
Operating power at 136 MHz (goal 93.0 mW)      86.48 mW            86.74 mW
Operating power at 160 MHz (goal 109.4 mW)     101.42 mW (P2)      101.73 mW
Static drop, worse rail, 136 / 160 MHz         0.058% / --         0.069% / 0.082%
Throughput per lane, 136 / 160 MHz             4.257 / --          4.257 / 5.009
Worst gate enable at 6.25 ns, setup slow       +0.168 ns           +0.405 ns
Worst gate enable, hold fast                   +0.280 ns           +0.250 ns
=============================================  ==================  ==================

Each macro's lead as timed at slow, in ns, is given in the following table
(release 2.0's from the clock-tree check on its main build).

=================  ===========  ===========
Macro              Release 2.0  Release 3.0
=================  ===========  ===========
Window 0           -0.143       0.107
Window 1           -0.149       0.117
Window 2           -0.148       0.161
Window 3           -0.201       0.160
Window 4           -0.293       0.165
Window 5           -0.048       0.165
Window 6           -0.094       0.160
Window 7           -0.127       0.098
Profile table      -0.138       0.170
Apodization table  -0.128       0.121
=================  ===========  ===========

8. What the runs leave unchecked
================================

- The bounds of the macro lead and the feed's aim were judged on placement
  estimates in the tree step. The leads after routing are 0.098 to
  0.170 ns, not the aimed 0.12 ns for each macro.
- R58's second row and the plan's figures use the flow's extraction. The
  sign-off's own extraction gives more endpoints (320 against 204), mostly
  window reads within a few ps.
- Release 2.0's power at 160 MHz (P2) was measured on its final netlist and
  DEF kept from the main build, in a checkout of release 2.0 with rxbf160's
  configuration and constraints added, and not in a whole sign-off.
- The RTL changes are shown equal in function by the testbench in every run
  at both periods, by the gate-level runs and by the comparison of the final
  netlist with the new RTL; no formal comparison of the old RTL with the
  new one was made.
- rxbf's hold slack fell from +0.050 to +0.036 ns. It is met at every
  corner, and the hold buffers are fewer.
