==========================================
R18: the first whole sign-off of the block
==========================================

1. Run
======

The Makefile built the design from the RTL at 9b42636 with the working
copy of the table unit that was committed as f1f901f, through synthesis
(45,559 cells), every layout stage, the ECO stage (nothing to fix) and the
GDS merge into ``build/pnr``. The sign-off command then ran whole, in both
modes at the three corners, in 42 minutes on 8 cores.

2. Result
=========

Every check passed except the three below. The other failures of the run
were pending rows under which nothing failed any more (the netlist reader's
name clash had been mended in the tree stage), and the rows were removed.

============  ======================================================================
Check         Report
============  ======================================================================
drc           ``rule/NW.b1: 196 of '5.1.NW.b1 : Min. PWell width between NWell
              regions (different net) is 1.8 um' at (517.42, 2183.55) ...``
electrical    ``port_buffers: 12 ports meet logic with no buffer or pad between:
              line_start, ring_out_data[0], ...``
record        ``runs/signoff.csv has no row for rxbf``
============  ======================================================================

The run's main figures follow.

==================================  ==========
Figure                              R18
==================================  ==========
setup slack, worst mode and corner  +0.728 ns
hold slack, worst mode and corner   +0.028 ns
synthesized cells                   45,549
cell area                           1.493 mm2
core area                           3.421 mm2
power (workload, typical)           50.3 mW
throughput per lane                 4.257 MS/s
mutants caught, all / control       26 of 30 / 18 of 20
coverage, lines / branches          99.7% / 99.5%
==================================  ==========

3. Diagnosis and fixes
======================

The NW.b1 markers are strips 1.66 um wide from y = 2109 to 2184 um, all
within the x range of the top window macro. The rows between that macro's
upper edge and the core edge were still in use, and the filler cells there
joined their n-well to the wells at the macro's edge, which the deck then
took for wells of different nets. The floorplan now blocks the rows between
each end macro and the core edge. The port buffers are added after the
chains are stitched (run R19).

4. Unchecked
============

The run's timing, power and drop are on the command's own extraction; the
project's own layout checks ran on the same database separately.
