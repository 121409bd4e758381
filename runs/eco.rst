======================
R13: the ECO stage
======================

1. Stage
========

``flow/eco.tcl`` reads the routed database ``7_route.odb`` and its
parasitics ``7_route.spef`` (or the database that ``FINAL_DB`` names, with
the SPEF beside it), and writes ``8_eco.odb``, ``8_eco.def`` and
``8_eco.spef``. The finishing stage opens ``7_route`` until the build sets
``FINISH_INPUT`` to ``8_eco``.

It times the design on the extracted parasitics and counts slew,
capacitance and fanout violations. With none, and setup and hold met, it
writes the routed design unchanged and reports ``nothing to fix``.
Otherwise it removes the fillers, opens an incremental global route, runs
only the repairs that are needed (``repair_design``, setup repair, hold
repair with a 0.03 ns margin), legalizes the new, resized and moved cells
with every other cell locked, removes the wires of each net whose pins
changed or moved, closes the incremental route, routes in detail, repairs
antennas once if any appear, and fills again.

2. Test
=======

The case ``tests/cases/eco_hold_buffers_removed.tcl``, sourced by the stage
through ``ECO_CASE``, took 60 hold buffers out of R12's routed design (an
earlier database of the same flow, without the scan_mode buffer) and cut
the eight data buffers with the most loads to ``sg13g2_buf_1``. The round
then read:

::

    eco: before, setup +0.862 ns, hold -0.219 ns, slew 0, capacitance 0, fanout 0
    eco: 413 cells added, 4 resized or moved, 60 removed; 807 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    eco: after, setup +0.862 ns, hold +0.068 ns, slew 0, capacitance 0, fanout 0

The incremental route met one antenna fault, which the repair mended with
a jumper before the second detailed route. The whole round took 14 s, and
the finishing stage on ``8_eco`` passed its antenna, wiring and TopMetal2
checks with 5.14% of hold buffers.

The table gives the figures before and after the round.

======================  ===============  ===============
Figure                  Case applied     After the ECO
======================  ===============  ===============
setup WNS (ns)          +0.862           +0.862
hold WNS (ns)           -0.219           +0.068
router violations       --               0
antenna faults          --               0
======================  ===============  ===============

3. Unchecked
============

The eight smaller buffers gave no slew, capacitance or fanout violation,
so ``repair_design`` did not run and setup repair was not exercised. Hold
repair added 413 buffers to mend 7 failing endpoints, which suggests the
0.03 ns margin pads many ends that already meet. The timing is the flow's
own extraction, not the sign-off command's, and the router's check was not
rerun after the fillers went back in.
