=============================
R3 and R4: the macros' clocks
=============================

1. Cause
========

The tree builder gave the ten macro clock pins a short tree of their own,
so they were clocked 0.66 to 0.79 ns ahead of the registers' mean at the
slow corner. The spread over every sink reached 0.89 ns, over the 0.6 ns
limit, and the lead broke the 0.2 ns bound on early macro clocks.

2. Fix
======

The macros' clock pins leave the clock net before the tree is built. After
it, each macro gets a buffer of its own beside its clock pin, fed from the
nearest net of the tree that has room for one more load, no clock gate
behind it, and an arrival that with a leaf buffer's delay aims the macro
0.1 ns ahead of the registers, within 0.08 ns. The reach starts at 250 um
and doubles until such a net is found, since the band under window 0
has few free ungated nets. A first version that took the nearest leaf
feed alone left some macros 0.1 ns late, and one that weighed arrival
alone took nets 1 ns early.

3. Figures
==========

The table gives the slow-corner arrivals (late derate) after the tree.

==============================  ===============  ==================
Figure                          Stock tree (R3)  Macro buffers (R4)
==============================  ===============  ==================
macros ahead of register mean   0.66 to 0.79     -0.07 to +0.18
spread over every sink          0.892            0.344
setup WNS after repair (ns)     +0.709           +0.536
hold buffers (cell area)        1.80%            3.89%
==============================  ===============  ==================

The early macros had saved hold buffers at their inputs; balanced, those
inputs take 2.1% more of the cell area, still well inside the 8% cap.

4. Feeds chosen by timing
=========================

At four lanes (R11) the choice by arrival alone left three macros 0.19 to
0.29 ns late, where the only nets with room near them were leaf nets, and
one 0.51 ns early: the spread over every sink reached 0.79 ns. Each macro's
buffer now tries up to six feeds within reach, in the order of their
arrival's fit, times each, and keeps the one that brings the macro
closest to 0.1 ns ahead of the registers' mean; the reach doubles while
the best misses by more than 0.08 ns. All ten macros then land 0.03 to
0.15 ns early, the spread is 0.355 ns, and hold buffers take 4.1% after
the tree and 4.8% once routed.
