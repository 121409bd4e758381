======================================
R1: first pass from floorplan to route
======================================

1. Result
=========

The first full pass ran the RTL at commit 2225afa (61,829 cells, 18,003
registers, 1.29 mm2 of cells) through every stage with no placement guide.
The outline came out at 1656.5 by 2320.9 um of core for 52.0% and aspect
1.401, with five bands of 219.2 um, and all targets that the layout can
judge held.

The table gives the figures at each stage.

==============  ========  ========  =========================================
Stage           WNS (ns)  Hold      Note
==============  ========  ========  =========================================
placed          +0.563    --        ideal clocks, scan flops, OCV, 0.22 ns
clock tree      +0.563    +0.100    hold buffers 3.3% of cell area
routed          +0.564    +0.054    overflow 2 edges, 0 DRC, 0 antenna
supply drop     --        --        0.36% VDD, 0.41% VSS at typical
==============  ========  ========  =========================================

2. Placement seen
=================

The input registers settled in the west strip and the capture and window
logic in their bands without help. The lanes did not: lanes 0 and 1, whose
windows face the lowest band, centred near mid-height with a spread of
800 um, pulled up by the delay states and the reduction switch. The
reduction switch settled 530 um north of mid-height, and the ring node
beside the macro column, 890 um from its pins. Unit centres from the
placed database (um):

::

    g_lane[0].u_lane      x 1305.5 +- 305.8   y 1188.8 +- 822.5
    g_lane[1].u_lane      x 1260.0 +- 320.1   y 1039.4 +- 545.7
    u_input               x   24.1 +-  47.4   y 1170.7 +- 673.3
    u_reduce              x 1580.2 +-  68.9   y 1702.2 +- 211.1
    u_ring                x  786.2 +- 127.8   y 1091.5 +-  84.5

Guides for these were tried next (R2 and R5).
