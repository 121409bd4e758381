==================================
R14 to R17: lanes guided to bands
==================================

1. Cause
========

The plan places each cluster's lanes, with their delay and weight states,
in the east region at the height of their band, and the ring node at the
east end of the control band. Without guides (R12) the timing-driven
placer met the clock but left the states far from their lanes. The delay
states of lane 3 settled 1,100 um south of the lane, and the weight states
of lane 0 at mid-height:

::

    g_lane[3]                       y  2013.9 +- 192.6   in zone  88.4%
    u_tables.u_delay_gen.g_lane[3]  y   910.9 +-  90.3   in zone   0.0%
    g_lane[0]                       y   192.8 +- 198.4   in zone  86.3%
    u_tables.u_apod.g_lane[0]       y  1345.3 +- 112.8   in zone   0.3%
    u_ring                          x   853.4            east      0.0%

A lane's zone is the east region between the midpoints to the next bands;
"east" for the ring counts registers east of x = 1300 um. Figures are of
registers in the placed database, by instance path.

2. Tries
========

Each try ran the placement stage on R12's floorplan and netlist and was
judged there, at the slow corner with ideal clocks.

R14 gave each lane, with its states, a region of type SUGGESTED over its
zone. The placer treats it as a fence for every other cell, as in R2: the
line sequencer's phase broadcast to lane 3's weight registers crossed 900
um through undersized cells, and slack fell to -3.270 ns.

R15 placed normally, then moved each group's registers to its band centre
at half their spread and placed again incrementally. Slack was +0.773 ns,
but most states drifted back (lane 3's delay states to y = 1430 um, 0% in
zone), and so did the ring node (7% east).

R16 placed once with fence regions for the four lane groups and for the
ring node (east of x = 1225 um, from mid-height to its zone's top, above
the reduction switch), then removed the regions and placed again
incrementally from there. The states stayed: 73 to 96% of each group in
zone, and the ring node's centre at 1320, 1196 um. Over three placer
seeds R16 and the unguided flow gave the same slack within their spread.

The table gives placed setup WNS for each seed.

=========  ==========  ==========
Seed       No guides   R16 guides
=========  ==========  ==========
1          +0.662      +0.797
2          +0.811      +0.860
3          +0.924      +0.675
mean       +0.799      +0.777
=========  ==========  ==========

The worst guided path runs from the line sequencer at mid-height to the
state write-back of the lane at the far band, the broadcast that the plan
accepts.

3. Result
=========

R17 ran the whole flow with R16's guides. The table compares it with R12.

=====================================  ==============  ==============
Figure                                 R12             R17
=====================================  ==============  ==============
placed setup WNS                       +0.662 ns       +0.625 ns
setup WNS after the tree               +0.808 ns       +0.907 ns
routed setup WNS                       +0.785 ns       +0.859 ns
routed hold WNS                        +0.074 ns       +0.071 ns
hold buffers, routed                   4.13%           3.96%
spread over every sink                 0.326 ns        0.299 ns
macros early, slow                     -0.05 to +0.25  +0.05 to +0.17
first global-route overflow            2,932 tracks    6,340 tracks
final global-route overflow            0               0
detailed-route violations              0               0
routed wire length                     3.82 m          4.16 m
supply drop, VDD and VSS               0.39%, 0.42%    0.23%, 0.31%
=====================================  ==============  ==============

The guides are kept. They cost 9% of wire and a more crowded first global
route, which the router cleared. The ECO stage found nothing to fix. The
scan shift and reset simulations passed on the finished netlist, and the
equivalence check proved the placed netlist equal to the RTL with the scan
outputs left out. The lanes' own registers of clusters 1 and 2 stayed only
54 and 60% in zone, against 29 and 38% without guides.

4. Unchecked
============

The finishing stage's wiring check listed 4 loops on Metal1 (R12 had none),
which break no rule for the router but were not checked by the DRC deck.
The floorplan check failed on the scan chains only, for the reason given
in the R12 record. The sign-off command was not run.
