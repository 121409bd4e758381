=========================
R2: regions for the lanes
=========================

1. Cause
========

To hold each lane, with its delay and weight states, at its cluster's band,
the east region was cut into five zones at the midpoints between band
centres, and each cluster's two lanes went into an inclusive region over
their zone. The placer then closed those regions to every other cell
(GPL-9040), and the table unit's shared logic, which feeds every lane's
delay state in the same cycle, sat in the middle zone, up to 900 um from the
lanes of clusters 0 and 3.

2. Figures
==========

Placed timing fell from +0.563 ns to -4.999 ns. The worst register path ran
from the line sequencer's phase through the delay generator's shared select
to a lane's write-back register at the top:

::

    u_line_seq.phase[0]$_SDFFE_PP0P_/CLK
    ...
    0.891    7.308 v rebuffer29720/Y (sg13g2_inv_1)
    1.637    8.945 ^ u_tables.u_delay_gen._13209_/Y (sg13g2_a22oi_1)
    1.326   10.271 v u_tables.u_delay_gen._13210_/Y (sg13g2_nand2_1)
            10.300   data arrival time
            -3.744   slack (VIOLATED)

With the lanes' own units alone in the regions, the rest no longer fitted
outside them:

::

    [ERROR GPL-0301] Utilization 106.533 % exceeds 100% in region top-level.

The table compares the variants.

==========================  ========  =========
Variant                     WNS (ns)  TNS (ns)
==========================  ========  =========
no guide (R1)               +0.563    0.000
lanes and their states      -4.999    -1055.3
lane units alone            stopped   GPL-0301
==========================  ========  =========

3. Fix
======

The lanes have no region. A region in this placer is a fence for every
other cell, which the floorplan rules out, and the shared delay logic has
no place that suits all eight lanes at their bands. The lanes' spread is
left to the timing-driven placement, which meets the clock with margin.
