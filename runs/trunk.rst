==========================
R10: a trunk built by hand
==========================

1. Cause
========

The tree builder's own trunk (R9) starts at a root buffer beside the clock
pin at mid-height east and runs 850 um west to two buffers by the macro
column, which split north and south over 450 to 880 um wires toward the
bands. To follow the plan's trunk more closely, R10 built it by hand from
the placed database of R9: a root buffer at the pin, a spine buffer at the
centre of the east region at mid-height, and repeaters 461 um apart up and
down the spine to the centres of the four cluster bands. The control band
and clusters 1 and 2 took padding buffers beside their node, so that every
band's tap sat four buffers from the pin. Each clock sink went to the tap of
its zone, and the tree builder then built a tree below each tap, and below
each clock gate, with the leaves as in R9.

2. Figures
==========

Each subtree came out balanced (26 to 56 ps of skew within it), but the
gated subtrees are built on their own and are not balanced against the
ungated ones, and the spread over every sink grew fourfold:

::

    register earliest         1.509
    register mean             2.156
    register latest           2.917
    skew, every sink          1.408

The table compares R10 with the builder's own trunk on the same placement.

==================================  ==========  ==========
Figure (slow corner)                R9          R10
==================================  ==========  ==========
spread over every sink (ns)         0.333       1.408
latest register (ns)                2.209       2.917
setup WNS after the tree (ns)       +0.612      +0.224
hold after repair (ns)              +0.100      -0.610
hold buffers (cell area)            3.73%       6.82%
==================================  ==========  ==========

3. Decision
===========

The tree keeps the builder's own trunk, whose top levels the tree stage
reports with their wire lengths. A hand-built trunk would need the gated
branches balanced by hand as well, 176 clock gates in this netlist, and the
builder does that better. R10 was not routed.
