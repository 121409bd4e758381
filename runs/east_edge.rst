======================================
R5 to R8: the east edge and its guides
======================================

1. Cause
========

With the RTL at commit 1458187, synthesized flat so that only registers
keep their unit's name, the reduction switch and the ring node each had a
region 350 um wide against the east edge, the switch below mid-height by
the beam pins and the ring node above it by the ring pins. The global route
then ended with 271 edges over capacity, all beside the ring pins, where the
lanes' weight buses ran north along the edge past the ring node's region:

::

    Metal2     261316   104484   39.98%   0 /  7 / 216
    Metal4     645994   176968   27.39%   0 /  2 /  53
    [INFO GRT-9011] Tightest area (1612.8, 1080.0) (1641.6, 1108.8) um: 96% ...

A run before it, the same but for the straps, read 1.43% of supply drop on
VDD, at the rail ends of the east edge, 45 um from the last VDD strap.

2. Fix
======

The TopMetal1 straps now stand symmetric in the core, and the drop fell to
0.60% on VDD and 0.62% on VSS. The guides were lowered to 40% density
(136 edges), Metal2 was given half its tracks in global routing in place of
a third (26 edges, and a quicker detailed route), and both guides were then
taken out (R7) and the switch's put back alone (R8).

The table compares the runs.

===================================  ========  ========  ========  ========
Run                                  Placed    Routed    Hold      Overflow
===================================  ========  ========  ========  ========
R5 both guides, half density         +0.623    +0.628    +0.038    271
R6 both at 40%, Metal2 at 0.5        +0.615    +0.539    +0.051    26
R7 no guide                          +0.800    +0.763    +0.061    0
R8 the switch's guide alone          +0.707    +0.672    +0.029    1
===================================  ========  ========  ========  ========

Without a guide the reduction switch's registers spread over 617 um of
height, its cluster-sum registers drawn toward their clusters; with its own
guide they stay within 24 um of mid-height at the beam pins, for 0.09 ns.
The ring node without a guide settles at the control band's height beside
the table macros, which its register writes feed, and its ports have a
45 ns budget, so it keeps none.
