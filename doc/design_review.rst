===============================================================================
Arandal-RXBF Design Review
===============================================================================

-------------------------------------------------------------------------------
1  Findings
-------------------------------------------------------------------------------

The implementation plan was reviewed before any design work, independently of
its writing and from the requirements and the plan alone. The review worked
concrete cases through the plan and kept only faults that a failing case could
show. Findings D1 to D13 came from that review, and D14 to D16 from a second
review of the fixed plan, which looked at the crossing and the resets. D17 was
found after layout by the project's four-state reset simulation. D18 came from
the second review as well and was entered with its covering run. E1 and E2
came from a review of the eight-lane derivative rxbf8, made in the same way
from the requirements, rxbf8's plan and limits, and rxbf's documents, settings
and run records. Findings F1 to F5, from the review of the spare cells of
release 1.2, are kept in section 4. Every finding in this section is fixed in
the design, and the fix column describes it as built. The findings are listed
in the following table.

+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| Item | Failing case                                   | Severity | Fix, or reason for none                | Covered by                     |
+======+================================================+==========+========================================+================================+
| D1   | With three read slots per channel in a         | Serious  | The window port belongs cycle by cycle | The testbench's boundary run   |
|      | 16-cycle frame and reads on demand, a channel  |          | to the channel the lane processes.     | at the design's LANES = 4,     |
|      | whose delay falls by 4 samples over the line   |          | Each channel caches two words and      | with profiles through all four |
|      | (23.2 samples at depth 0, whole delay 3, 2, 1  |          | reads a new one in its own cycle as    | word-boundary phases and the   |
|      | and 0 over depths 131 to 8190) needs a new     |          | the first pipeline stage. Writes use   | steepest slopes of both signs. |
|      | word in four output periods in a row. In one   |          | the cycles without a read, from a      | Assertions check that every    |
|      | of them it gets no slot, so the lane stalls or |          | write buffer.                          | read reaches the output        |
|      | uses a stale sample.                           |          |                                        | exactly 10 + C cycles later    |
|      |                                                |          |                                        | and never waits. The same runs |
|      |                                                |          |                                        | pass at LANES = 8 in make      |
|      |                                                |          |                                        | bench-lanes8.                  |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| D2   | Measured from the first to the last beam_valid | Serious  | beam_cycles is the sum over lines of   | Workload run, which prints the |
|      | of several lines, the throughput includes the  |          | each line's span plus one output       | three FIGURE lines over whole  |
|      | gap between lines, at least T0 or about 100    |          | period. The interface states the       | lines at that spacing, against |
|      | cycles. Two lines of 8191 outputs give 4.244   |          | spacing that loses no output.          | the locked goal.               |
|      | MS/s per lane.                                 |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| D3   | After a write (request and acknowledge toggles | Serious  | Each side sees the other side's reset  | Crossing runs: each reset      |
|      | both 1), a ring reset alone clears the request |          | through a ready chain that the other   | alone and both together in     |
|      | toggle. If the core's synchronizer resolves    |          | reset clears asynchronously. While its | every cycle of a transfer in   |
|      | one edge before its reset indicator, the core  |          | indicator is set, the side copies the  | both directions, from random   |
|      | sees a new request and replays the held one,   |          | synchronized toggle into its reference | start states, with a random    |
|      | or writes the reset value to address 0. In the |          | and does not act. The held request and | extra synchronizer cycle. No   |
|      | mirror case a core reset during a request lets |          | reply registers have no reset.         | write may be replayed, lost    |
|      | the ring report a lost write as done.          |          |                                        | silently or falsely            |
|      | Zero-delay simulation shows neither.           |          |                                        | acknowledged.                  |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| D4   | Line B starts in cycle 50, during line A's     | Serious  | A line start marks every table fetch   | Testbench run with line starts |
|      | preload. A's fetches of cycles 48 and 49       |          | and window read in flight as stale.    | at every cycle offset across   |
|      | return after B has emptied the next-entry      |          | Its data is dropped and counted in     | the preload and aborts in      |
|      | buffers, so two channels run two segments with |          | STALE_COUNT.                           | steady state, against the      |
|      | the neighbouring position's delay and weight,  |          |                                        | reference model.               |
|      | and their buffers look full, so the right      |          |                                        |                                |
|      | entries are never fetched. Window reads issued |          |                                        |                                |
|      | just before an abort reach the new line's      |          |                                        |                                |
|      | caches the same way.                           |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| D5   | Taking the ten macro clock pins one tree level | Serious  | The macros may be clocked early by at  | Insertion-delay and skew       |
|      | higher makes them 0.18 to 0.30 ns early. With  |          | most 0.2 ns at the slow corner, and    | script over every sink, macro  |
|      | about 0.35 ns of spread among the registers    |          | the offset serves hold only. The read  | pins included, at every corner |
|      | the skew becomes 0.65 ns, over the 0.6 ns      |          | path has about 1.2 ns of margin        | and mode.                      |
|      | limit.                                         |          | without it.                            |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| D6   | A_DIN needs 1.07 ns of hold at the slow corner | Minor    | The write data passes through the      | Hold-buffer area script after  |
|      | and 0.42 ns at the fast one. From a register   |          | write-buffer select logic, the macros  | routing.                       |
|      | at the pin that is about 0.9 ns of buffers on  |          | take up to 0.2 ns of early clock, and  |                                |
|      | each of 480 data pins, 6,000 buffers or 5% of  |          | the specification budgets the rest.    |                                |
|      | the cell area, and 6.4% of the 8% cap with the |          |                                        |                                |
|      | sample inputs. The plan had no budget for it.  |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| D7   | At LANES = 4 the depth advances by 2 per       | Minor    | Line lengths, depths and zone ends     | The testbench's long-line run  |
|      | output, so a line of 8191 outputs reaches      |          | count input samples, at most 8191, at  | at LANES = 4.                  |
|      | depth 16,380 and beam_depth wraps at output    |          | both values of LANES.                  |                                |
|      | 4096.                                          |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| D8   | The 45 ns ring budgets against the 40 ns shift | Minor    | The ring budgets apply in func only.   | Shift-mode timing of the       |
|      | period leave about -5.5 ns.                    |          | In shift the functional ports are      | sign-off run.                  |
|      |                                                |          | constrained at 40% of the period.      |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| D9   | A core reset during a ring table write moves   | Minor    | The macros' inputs come from registers | Table-reset run: rst_n         |
|      | the macro's address and enable, which came     |          | that are cleared synchronously, and    | asserted during table writes,  |
|      | from registers with asynchronous reset, inside |          | the tables keep their contents through | then every entry read back.    |
|      | the macro's setup and hold window, so another  |          | a core reset.                          |                                |
|      | entry can be written.                          |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| D10  | sg13g2_slgcp_1 exists only at x1. Eight        | Minor    | At most six flops per gate, or a       | Clock checks of the sign-off   |
|      | scan-flop clock pins and about 80 um of wire   |          | buffer after the gate.                 | run.                           |
|      | give 152 ps of slew at the typical corner,     |          |                                        |                                |
|      | over 150 ps.                                   |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| D11  | The clock path from the pin to the far corner  | Minor    | The clock is routed on Metal4 and      | Insertion-delay script.        |
|      | of the west strip is about 2.5 mm. With an x8  |          | Metal5. As built, the tree builder     |                                |
|      | buffer every 100 um it costs about 2.5 ns      |          | lays the trunk from the pin, since a   |                                |
|      | before the first branch, and over 3.0 ns in    |          | trunk built by hand to the plan's      |                                |
|      | all.                                           |          | shape (R10) left the gated branches    |                                |
|      |                                                |          | unbalanced. R11 measured 2.13 ns.      |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| D12  | Adding four cluster partials, rounding,        | Minor    | Cluster-sum registers stand beside the | Placed timing at the slow      |
|      | shifting and saturating in one stage is about  |          | reduction switch, so the wire has a    | corner.                        |
|      | 5.5 ns of logic, and with 1.1 mm of wire from  |          | cycle of its own.                      |                                |
|      | a cluster the stage misses 7.35 ns.            |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| D13  | Ten macros and five bands of 150 um need 1,938 | Minor    | The band height is derived from the    | Floorplan target script in CI. |
|      | um of core height. A cell area 15% below the   |          | frozen outline with a minimum of 120   |                                |
|      | estimate gives a 1,963 um core at 52% and      |          | um. If that fails, the floorplan is    |                                |
|      | aspect 1.4, too short once the gaps between    |          | redesigned and reviewed.               |                                |
|      | back-to-back macros are added.                 |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| D14  | After one completed write (LINE_LENGTH = 2000) | Serious  | The toggle chains have no reset, so a  | Crossing runs, with odd and    |
|      | the ring's request toggle is 1. A core reset   |          | domain's own reset leaves them full,   | even numbers of transfers      |
|      | alone clears the core's synchronizer and       |          | and its reference copies the toggle at | before each reset alone and an |
|      | reference to 0 and LINE_LENGTH to its reset    |          | the first edge after release. The      | access in the first cycle      |
|      | value, while the ring's toggle stays 1. The    |          | core's own reset also clears its       | after each reset ends.         |
|      | core's indicator is set only by a ring reset,  |          | indicator's last two flops, which hold |                                |
|      | so it is clear, and about two clocks after     |          | requests off for two cycles, and the   |                                |
|      | release the core sees 1 against 0 and repeats  |          | ring node cannot take a request until  |                                |
|      | the old write. In the mirror case a ring reset |          | a whole frame has arrived.             |                                |
|      | alone, with the acknowledge toggle at 1,       |          |                                        |                                |
|      | completes the next read at once with stale     |          |                                        |                                |
|      | data. After an even number of transfers        |          |                                        |                                |
|      | neither fault shows.                           |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| D15  | The table-port registers have no asynchronous  | Serious  | The table-port registers and all logic | Table-reset run.               |
|      | reset, but the slot counter and control that   |          | feeding them take core_srst_n, rst_n   |                                |
|      | feed them clear asynchronously. With rst_n     |          | synchronized in assertion and release  |                                |
|      | falling about 0.2 ns before an edge, each      |          | by two clk flops, as a synchronous     |                                |
|      | register samples a moving input, and the write |          | reset.                                 |                                |
|      | enable can be captured with some address bits  |          |                                        |                                |
|      | already changed, so the wrong entry is         |          |                                        |                                |
|      | overwritten.                                   |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| D16  | The other domain's indicator changes           | Serious  | The indicator passes two more flops of | Crossing runs, with each reset |
|      | asynchronously inside running logic. With the  |          | the receiving clock, without           | asserted in every cycle of a   |
|      | core enabling a write to the 13-bit            |          | asynchronous clear, before any logic   | transfer.                      |
|      | LINE_LENGTH shadow and ring_rst_n falling near |          | uses it. The toggle passes four flops, |                                |
|      | that clk edge, the indicator removes the write |          | so it cannot overtake the indicator.   |                                |
|      | enable inside the setup window, so some bits   |          |                                        |                                |
|      | load and others hold, or a clock gate          |          |                                        |                                |
|      | glitches. A core reset can likewise put the    |          |                                        |                                |
|      | ring node's state machine into an illegal      |          |                                        |                                |
|      | state.                                         |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| D17  | Every scan chain ends on a flop without reset, | Minor    | The stitching drives each scan_out[k]  | The project's four-state reset |
|      | and stitching connected that flop straight to  |          | through an AND of the chain's last     | simulation of the finished     |
|      | its scan_out port in place of the RTL's tie to |          | flop and scan_mode, so scan_out is 0   | netlist.                       |
|      | 0. The four-state reset simulation of the      |          | outside scan mode.                     |                                |
|      | finished netlist found all nine scan outputs   |          |                                        |                                |
|      | unknown after both resets.                     |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| D18  | At a line start the caches hold no word of the | Serious  | Each channel primes its cache one      | The testbench's priming run:   |
|      | new line. A channel whose first read position  |          | output period ahead of output 0. The   | lines at L = 32 with whole     |
|      | is the last sample of its word, such as whole  |          | priming step reads the word that holds | delays 13 to 16, and at        |
|      | delay 15 at L = 32, needs word m for x[i] and  |          | the first sample, in cycle             | L = max(di) + 16, with every   |
|      | word m + 1 for x[i + 1] at output 0. That is   |          | T(0) - 10 - 2C, and output 0 reads the | channel's first sample at each |
|      | two window reads in one output period, where   |          | word after it. The earlier read raises | place in its word, the last    |
|      | the port gives the channel one read in its own |          | the lower bound on L to                | one included, and every output |
|      | cycle, so output 0 would use a sample that was |          | di + 9.75 + C/2, which the rules       | checked bit for bit against    |
|      | never read.                                    |          | L >= max(di) + 16 and L >= 32 cover.   | the model.                     |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| E1   | Kept through the final placement, the lane     | Serious  | The zones guide the first global       | make lane-zones on rxbf8's     |
|      | zones fence every other cell. At eight lanes,  |          | placement only and are then removed.   | final layout, and make         |
|      | regions for the lanes and their states left    |          | Lane 2k takes the lower half of its    | guide-case, which runs rxbf8's |
|      | the shared delay logic up to 900 um from       |          | cluster's zone and lane 2k+1 the upper | floorplan with the prefix left |
|      | clusters 0 and 3, and placed slack fell from   |          | half. The share of each lane's cells   | out and must be refused.       |
|      | +0.563 to -4.999 ns (R2). With the lanes alone |          | in its zone is reported after the      |                                |
|      | in the regions, placement stopped at 106.5%    |          | final placement. Every guide pattern   |                                |
|      | utilization, and a suggested region fenced as  |          | takes the top's instance prefix, and   |                                |
|      | well (R14, -3.270 ns). Tree and repair buffers |          | the flow stops when a pattern matches  |                                |
|      | belong to no region. Under rxbf8's wrapper     |          | no cell.                               |                                |
|      | top, a guide pattern without the instance      |          |                                        |                                |
|      | prefix matches no cell, so every guide would   |          |                                        |                                |
|      | be silently empty.                             |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| E2   | At 52% and aspect 1.4, rxbf8's 1,978,035 um2   | Minor    | The core is fixed at 3,435 sites by    | The goals check of rxbf8's     |
|      | of cells and macros need a core of 3,434.08    |          | 611 rows (51.94%, aspect 1.401), a die | sign-off and the project's     |
|      | sites by 610.50 rows. Rounded up both ways, as |          | of 1,668.96 by 2,332.26 um, and the    | floorplan check.               |
|      | rxbf's outline is, that is 3,435 by 611 and a  |          | limits hold die_area_um2 at most       |                                |
|      | die of 3,892,449 um2. The die-area bound had   |          | 3,892,500.                             |                                |
|      | been written for 3,434 by 610, so it did not   |          |                                        |                                |
|      | admit the rounding it claimed.                 |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+


-------------------------------------------------------------------------------
2  Checked and found to hold
-------------------------------------------------------------------------------

The plan's review also found these items to hold: the table preload (64 fetches, last data in cycle 86), the minimum segment length
(12 samples of depth, which is 6 outputs at LANES = 4 and 12 at LANES = 8), the
ten-stage pipeline count, the window depth against a delay spread of about 103
samples, pin counts and pitch on every edge, routing along the bands, the port
budgets, static IR drop with TopMetal1 supply pins, case analysis of ``scan_en``
and ``scan_mode`` across the modes, and scan chains inside one clock domain
without lockup latches. As built, the last preload data arrives 89 or 90 cycles
after ``line_begin``, which the first step still follows by at least 112 cycles.
The Arandal-RXBF Specification derives these figures.

-------------------------------------------------------------------------------
3  Status of the covering runs
-------------------------------------------------------------------------------

The table names the test or run that covers each finding. Their results are
recorded with the runs, and a finding counts as closed only when its covering
run has passed on the design as built.

The testbench's runs are named by their options. The runs that cover findings
are given in the following table, with their result in the sign-off command's
run of the bench at commit 624eb66 (the record "Mutant survivors and the bench
runs that answer them", section 1, gives the command).

======================================================  ============  ======
Run                                                     Findings      Result
======================================================  ============  ======
``test=workload``                                       D2            pass
``test=boundary``                                       D1            pass
``test=crossing,seed=1``                                D3, D14, D16  pass
``test=crossing,seed=2,ring_period_ns=30,every_cycle``  D3, D14, D16  pass
``test=preload``                                        D4            pass
``test=longline``                                       D7            pass
``test=tablereset``                                     D9, D15       pass
``test=priming``                                        D18           pass
======================================================  ============  ======

The resets, registers, valid and saturate runs cover requirements rather than
a finding, and passed in the same run. The four-state reset simulation that
covers D17 passed on the finished netlists of runs R12 and R17. The other
findings are covered by checks of the sign-off command and the project's own
scripts, whose results are in the run records.

The findings on rxbf8 are covered by the checks in the following table, with
their results on rxbf8's first layout, run R27. The guide case runs on rxbf8's
synthesized netlist.

=================================  ========  ==========================================
Check                              Findings  Result
=================================  ========  ==========================================
``make lane-zones``                E1        lanes 0 to 7 at 76.7, 55.3, 55.6, 67.8,
                                             71.1, 60.8, 55.2 and 75.9% in their zones
``make guide-case``                E1        refused as required, with ``guide reduce:
                                             *reduce* matches no cell``
Goals check of rxbf8's sign-off    E2        pass, die_area_um2 3,892,449, at most
                                             3,892,500
Floorplan check                    E2        pass, 19 of 19 items, utilization 51.95%,
                                             aspect 1.401
=================================  ========  ==========================================

On rxbf's released layout the same report gives 87.5, 75.7, 76.9 and 90.6% for
its four lanes, each of which has its cluster's whole zone. The floorplan check
counts the cells by their LEF sizes, which puts the fill at 51.95% against the
51.94% of the synthesized area.

-------------------------------------------------------------------------------
4  Spare cells for release 1.2
-------------------------------------------------------------------------------

Release 1.2 lays both designs out again with groups of spare cells, so that
the next fix can be made in metal alone (Specification, section 12). Findings
F1 to F5 came from a review of that work, made in the same way from the
requirements, the plan for the spares, the released flow scripts and the
sign-off command's notes on ECOs and its frozen check. F1, F2, F4 and F5 are
fixed in the layout flow, and F3 is a rule for the ECO that follows. The
findings are listed in the following table.

+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| Item | Failing case                                   | Severity | Fix, or reason for none                | Covered by                     |
+======+================================================+==========+========================================+================================+
| F1   | The first plan tied the spare flops' scan      | Serious  | The spare flops are stitched into the  | The floorplan check, the scan  |
|      | enable low and their reset inactive. The       |          | chains by location, with scan enable   | shift simulation on the final  |
|      | commonest fix, one register with reset, must   |          | on scan_en, reset on the core reset    | netlist, and the spare check.  |
|      | then tap scan_en and the core reset, whose     |          | and only D tied low, so a used spare   |                                |
|      | drivers are already at the fanout limit of 8,  |          | needs only D and Q rewired.            |                                |
|      | and must break a chain or give up full scan.   |          |                                        |                                |
|      | Before any fix, the project's floorplan check  |          |                                        |                                |
|      | counts every scan flop and fails on each spare |          |                                        |                                |
|      | as unchained with its enable undriven, and the |          |                                        |                                |
|      | stitcher takes every clk scan flop anyway.     |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| F2   | The west strip, closed to all but the 385      | Minor    | A group whose grid point lies in a     | The farthest-cell figure of    |
|      | sample registers, and the reduction switch's   |          | kept region joins that region before   | the spare check.               |
|      | region are kept through the flow. Groups on    |          | legalization, and the reach is         |                                |
|      | grid points inside them are moved out at       |          | measured after legalization.           |                                |
|      | legalization, and a spare flop (18.24 um wide) |          |                                        |                                |
|      | does not fit the 6 um of row beside the        |          |                                        |                                |
|      | macros, so input and output registers end 120  |          |                                        |                                |
|      | to 145 um from a spare flop.                   |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| F3   | A used spare keeps its cell and place, so the  | Serious  | The ECO keeps base_layers with no      | The frozen check of the ECO's  |
|      | frozen check needs no exception for it. With   |          | exception, and its script rewires      | sign-off, run with release 1.3 |
|      | an exception for the spare cells, a repair     |          | only, with no resizing, buffering or   | (section 5).                   |
|      | step in the ECO that upsized a used spare      |          | legalization.                          |                                |
|      | would pass a change that needs new base masks. |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| F4   | A group is about 320 um2 with its ties. A 120  | Minor    | The 120 um grid and the 100 um reach   | The count and reach of the     |
|      | um grid over rxbf's 2.43 mm2 of placeable      |          | set the count. The count of each       | spare check.                   |
|      | logic area gives about 170 groups, 3.7% of the |          | design is a design setting, and the    |                                |
|      | 1.484 mm2 of cells, against the 2% that the    |          | flow stops when its grid gives         |                                |
|      | plan budgeted. At 2% the reach grows to about  |          | another.                               |                                |
|      | 116 um.                                        |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| F5   | Every spare flop was on clk. A fix in the ring | Minor    | The group nearest the ring node        | The clock line of the spare    |
|      | node would need a ring-domain flop moved onto  |          | carries its two flops on ring_clk,     | check and the scan shift       |
|      | a ring_clk leaf that already has 8 sinks, and  |          | with the ring reset, in chain 8.       | simulation.                    |
|      | a flop taken into chain 8 from a clk chain     |          |                                        |                                |
|      | would unbalance the clk chains.                |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+

The covering checks are given in the following table, with their results on
the layouts of release 1.2 (runs R34 and R35, and the whole runs named in the
README). The frozen check ran with the ECO of release 1.3.

==============================================  ========  ===================================
Check                                           Findings  Result
==============================================  ========  ===================================
Floorplan check                                 F1        19 of 19 passed on both designs
Scan shift simulation on the final netlist      F1, F5    9 of 9 chains shift on both designs
Spare check, group count and reach              F2, F4    194 and 221 groups, farthest cell
                                                          91.8 and 89.4 um
Spare check, clock, reset and chain of flops    F1, F5    passed, 2 flops on ring_clk in
                                                          chain 8 in each design
Frozen check of the ECO's sign-off              F3        passed in release 1.3 (section 5)
==============================================  ========  ===================================

-------------------------------------------------------------------------------
5  Metal-only change for release 1.3
-------------------------------------------------------------------------------

Release 1.3 makes STATUS bit 1 the error flag on the masks of release 1.2 by
rewiring spare cells (Specification, section 14). Findings G1 to G5 came from
a review of the plan for that change, made from the requirements, the
released registers, ring, tables and line sequencer RTL, the register map, the
spare cell flow and check, the sign-off configuration, the Makefile's
synthesis and GDS rules, and the sign-off command's notes on the frozen check
and on ECOs. The flag's definition was found to agree with the counters'
reset, clear priority and saturation. The findings are listed in the
following table.

+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| Item | Failing case                                   | Severity | Fix                                    | Covered by                     |
+======+================================================+==========+========================================+================================+
| G1   | The final GDS holds its write time, so two     | Serious  | The base is held by the sums of its    | The base check, which passes   |
|      | clean builds of release 1.2 give different     |          | synthesized netlist and final DEF from | on a clean rebuild of both     |
|      | sums and a base check on the GDS would stop    |          | a clean build of 3ac82c1, and the GDS  | designs and refuses a DEF with |
|      | every build.                                   |          | files are compared layer by layer.     | one cell moved (base-case).    |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| G2   | Both design descriptions list the shared RTL,  | Serious  | The base is synthesized from the       | The base check in each build,  |
|      | so an edited registers unit gives a base       |          | design's list with the registers unit  | the fresh-clone runs included. |
|      | netlist that carries the flag and is no longer |          | of release 1.2, kept apart; the RTL,   |                                |
|      | release 1.2.                                   |          | model and testbench move on.           |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| G3   | The spare group nearest the registers unit in  | Serious  | The flag takes a spare flop on clk     | The crossings and equivalence  |
|      | rxbf (g086) is on ring_clk with the ring       |          | with the core reset, never one of the  | checks, and the spare check's  |
|      | reset. A flag there would sample clk signals   |          | ring group (g077 in rxbf, g095 in      | clock and reset of each used   |
|      | without a synchronizer and be cleared by the   |          | rxbf8).                                | flop.                          |
|      | wrong reset.                                   |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| G4   | The busy, increment and clear nets run far,    | Serious  | Every base shape stays on Via3 and     | The frozen check with the      |
|      | some on Metal4 and Metal5. Rerouting them      |          | above. Cuts are made beside the pins,  | held layers, the patch stage's |
|      | would remove base shapes there, and the usual  |          | branches run on Metal1 to Metal3 from  | own check, DRC and LVS.        |
|      | ECO round lets the router move neighbours.     |          | the pin to the net's wiring, and only  |                                |
|      |                                                |          | the branches are routed, with every    |                                |
|      |                                                |          | other wire held.                       |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| G5   | The spare gates, ties and tie nets carry       | Minor    | The patch stage lifts dont_touch on    | The spare check on the patched |
|      | dont_touch, which refuses a new connection,    |          | the used cells and edited tie nets,    | database, and its case with a  |
|      | and the spare check fails any spare without    |          | rewires and sets it again.             | used spare left out of the     |
|      | it.                                            |          |                                        | list.                          |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+

The covering checks are given in the following table, with their results
in the whole sign-off runs of release 1.3 made from fresh clones (R42 for
rxbf, R43 for rxbf8) unless another run is named.

==============================================  ========  ===================================
Check                                           Findings  Result
==============================================  ========  ===================================
Base check, netlist and final DEF sums          G1, G2    equal on both designs in R42 and
                                                          R43 and in the main builds
Base check's case, one cell moved in the DEF    G1        refused (make base-case)
Crossings                                       G3        11 of 11 items passed on both
Equivalence to the changed RTL's synthesis      G3        6 of 6 items passed on both
Spare check, clock and reset of used flops      G3, G5    spare_g077_flop0 and
                                                          spare_g095_flop0 on clk with the
                                                          core reset; 11 of 11 on both
Frozen check with the held layers               G4        13 of 13 items passed on both,
                                                          no cell added, removed, resized
                                                          or moved
Patch stage's own check                         G4        passed: only Metal1 to Metal3,
                                                          Via1 and Via2 change
DRC and LVS                                     G4        clean on both
Spare check's case, a used spare not listed     G5        refused on both designs (R42, and
                                                          R46 for rxbf8)
==============================================  ========  ===================================

-------------------------------------------------------------------------------
6  Power recovery for release 2.0
-------------------------------------------------------------------------------

Release 2.0 gates the clocks of register groups that hold between loads
(Specification, section 15). Findings H1 to H5 came from a review of that
plan, made from the requirements, the released input register, reduction
switch, window, ring crossing, table port, delay and apodization RTL, the
Interface's output and ring sections, the testbench's output checks, and the
power of each instance of release 1.3's rxbf over the beamforming window,
joined to its final netlist. Each fault comes from one enable given to a
register group whose registers change in different cycles, on clears or on
the return to idle. The findings are listed in the following table.

+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| Item | Failing case                                   | Severity | Fix                                    | Covered by                     |
+======+================================================+==========+========================================+================================+
| H1   | ``beam_valid``, ``beam_data`` and              | Serious  | The cluster sums load on the sum       | The testbench's check of       |
|      | ``beam_depth`` load on the output token and    |          | token and the total one cycle later;   | ``beam_*`` in every cycle of   |
|      | return to 0 in the next cycle. Gated on the    |          | the 38 output flops stay on the free   | every run, equivalence, and    |
|      | token, they hold for seven more cycles at four |          | clock.                                 | the throughput goal of the     |
|      | lanes, so each depth leaves eight times. The   |          |                                        | workload run.                  |
|      | cluster sums are valid two cycles before the   |          |                                        |                                |
|      | output token, so a gate on the output slot     |          |                                        |                                |
|      | adds the next output's products.               |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| H2   | Gated on ``smp_valid``, ``smp_valid_q`` stays  | Serious  | Only the 384 sample-data flops are     | The testbench's valid,         |
|      | 1 after a missing sample, so capture stores    |          | gated; the valid and line-start flops  | errorflag and boundary runs.   |
|      | the previous sample in place of 0 and the      |          | stay free.                             |                                |
|      | valid error is not counted, and                |          |                                        |                                |
|      | ``line_start_q`` stays 1 for four cycles, so   |          |                                        |                                |
|      | the line restarts three times.                 |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| H3   | Only the captured request loads on the         | Serious  | The captured request loads on its      | The testbench's crossing,      |
|      | synchronized toggle. A gate on the toggle      |          | acceptance, the reply on access done,  | resets and tablereset runs,    |
|      | hangs the first ring access, a gated           |          | the table read register in the access  | and the crossings check.       |
|      | synchronizer or reset indicator replays a held |          | stage (a fetch or a ring access).      |                                |
|      | request after a ring reset, and a table read   |          | Toggles, pulses, synchronizers and the |                                |
|      | register gated on the used slot returns the    |          | reset indicator stay free.             |                                |
|      | previous entry, since it loads two cycles      |          |                                        |                                |
|      | later.                                         |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| H4   | The delay and weight states' flags are set by  | Serious  | A gate's enable is the OR of every     | The testbench runs that load   |
|      | fetch returns and cleared by a line start and  |          | condition that changes a register      | and restart lines, and the     |
|      | the core reset, none of which is a step. A     |          | behind it (load, fill, synchronous     | power check's macro power.     |
|      | window's port enable gated on an access stays  |          | clear, reset clear, return to idle),   |                                |
|      | 1 after the last one, so the macro repeats it  |          | stated for each group in the           |                                |
|      | in every idle cycle (about 2.9 mW a window).   |          | Specification; control flops that fall |                                |
|      |                                                |          | back to 0 stay free.                   |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| H5   | The planned 10% needed 10.4 mW and the named   | Minor    | Each goal is set from its own design's | The power goal of each         |
|      | groups give about 10.7 mW only if every enable |          | sources: rxbf at most 93.0 mW (8%),    | configuration and the tables   |
|      | is as idle as estimated; the lane pipeline     |          | rxbf8 at most 124.0 mW (6%).           | by unit before and after.      |
|      | gives nothing.                                 |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+

Two minor points were taken in the same way. The leaf buffers are sized for
120 ps of slew at the typical corner before extraction, which leaves a
margin to the sign-off's 150 ps. Each branch gate of the spare flops has a
tie-low of its own, since the spare ties already carry up to seven loads of
the Liberty's eight.

The covering checks are given in the following table, with their results
in the whole sign-off runs of release 2.0 made from fresh clones (R53 for
rxbf, R54 for rxbf8). The testbench is the one locked at release 1.3, and
none of its files changed.

================================================  ========  =====================================
Check                                             Findings  Result
================================================  ========  =====================================
Testbench, every run (``beam_*`` compared in      H1        12 of 12 runs pass on the RTL, on the
every cycle), on the RTL and both netlists                  synthesized and on the final netlist
                                                            from every start (gatesim 24 of 24)
Equivalence to the synthesis and to the RTL       H1        6 of 6 and 7 of 7 items
Throughput goal of the workload run               H1        4.250 MS/s for both designs, at
                                                            least 4.25 (counted in R77, R78)
Runs valid and errorflag, boundary                H2        pass
Runs crossing (two), resets, tablereset;          H3        pass; crossings 11 of 11 items, the
crossings check                                             captured request qualified by its
                                                            gate
Runs that load and restart lines (workload,       H4        pass
preload, longline, priming, boundary)
Macro power of the power check, against release   H4        22.79 mW (rxbf), 22.84 mW (rxbf8),
1.3 over the same window                                    against 22.81 and 22.86 mW
Power goal of each configuration                  H5        86.48 mW at most 93.0 (rxbf),
                                                            114.76 mW at most 124.0 (rxbf8)
================================================  ========  =====================================

-------------------------------------------------------------------------------
7  Fast speed grade for release 3.0
-------------------------------------------------------------------------------

Release 3.0 closes rxbf's layout at 160 MHz so that it is signed off both as
rxbf at 136 MHz and as rxbf160 at 160 MHz (Specification, section 16).
Findings J1 to J4 came from a review of that plan, made from the
requirements, both grades' limits, the constraints and sign-off
configurations, the synthesis and layout inputs, the clock-tree step and its
settings, the clock-tree and floorplan checks, the window, lane, delay and
apodization RTL, the testbench's period argument, and release 2.0's routed
layout timed at 6.25 ns. The findings are listed in the following table.

+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| Item | Failing case                                   | Severity | Fix                                    | Covered by                     |
+======+================================================+==========+========================================+================================+
| J1   | The misses at 6.25 ns were put down to early   | Serious  | The starting point is stated with the  | rxbf160's setup at slow in     |
|      | gated flops, by comparing early-derated        |          | credit. No balancing step. Each macro  | func, and the gate-enable      |
|      | capture with late-derated launch arrivals.     |          | is fed beside the gate of its own read | report at 6.25 ns.             |
|      | With reconvergence credit the clock costs the  |          | registers. The lane's carry-propagate  |                                |
|      | lane product paths 0.04 ns, the read paths get |          | add and the ``writeback_end`` add each |                                |
|      | 0.03 ns of credit because each macro's feed    |          | move part of their work into the stage |                                |
|      | leaves the tree at its root, and balancing the |          | before, with no stage added.           |                                |
|      | gated subtrees would add delay ahead of gate   |          |                                        |                                |
|      | enables that have 0.17 to 0.30 ns.             |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| J2   | A macro lead of up to 0.4 ns fails window 1's  | Serious  | The lead is stated as the timer sees   | rxbf160's setup at slow, hold  |
|      | ``A_DIN`` setup (0.245 ns at 6.25 ns) and      |          | it (late macro against early read      | at fast, and the clock-tree    |
|      | takes the skew over every sink to 0.6 ns,      |          | registers plus credit), at least       | check's lead and skew.         |
|      | while the check's late-against-late lead of    |          | 0.05 ns and at most the smaller of     |                                |
|      | 0.1 ns leaves window 4's read path about       |          | 0.25 ns and the macro's own input      |                                |
|      | 0.03 ns as the timer sees it.                  |          | setup.                                 |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| J3   | ``rxbf_func.sdc``, the tree's lead setting and | Serious  | rxbf160 has its own 6.25 ns file and a | rxbf8 rebuilt and signed off   |
|      | the check's 0.2 ns lead limit also serve       |          | flow file on it. ``rxbf_func.sdc``     | again, with the record check.  |
|      | rxbf8. Changed for 6.25 ns, they build a       |          | stays at 7.35 ns. The feed rule stands |                                |
|      | different rxbf8 whose views and record fail,   |          | in rxbf's design file of the flow, and |                                |
|      | and a 0.1 ns floor fails rxbf8's leads of      |          | the check sets its lead rule for each  |                                |
|      | 0.009 to 0.147 ns.                             |          | design.                                |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| J4   | The floorplan check holds synthesized cells    | Minor    | The outline is held to the frozen      | The floorplan check and its    |
|      | and macros to 52 +/- 0.5% of the frozen core,  |          | synthesis that set it, and the 6.25 ns | failing case.                  |
|      | and release 2.0 stands at 51.7%. A 6.25 ns     |          | netlist's starting fill is reported    |                                |
|      | synthesis that grows the cell area by more     |          | beside it, bounded at 54.6%.           |                                |
|      | than about 2.5% fails it, and the outline      |          |                                        |                                |
|      | cannot grow.                                   |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+

Four minor points were taken in the same way. 204 endpoints failed in the
plan's timing of release 2.0 at 6.25 ns, 39 of them within 5 ps. rxbf160's
functional constraints take every value that follows from the period at
6.25 ns. The reduction switch's output registers, which ``line_start``
reaches through logic, keep their clock on the tree. The throughput at
160 MHz is exactly the 5.0 MS/s asked, so the block must not stall.

The covering checks are given in the following table, with their results
in the whole sign-off runs of release 3.0 made from fresh clones (R62 for
rxbf in both grades, R63 for rxbf8) and, for the gate enables, the main
build of R62's layout. The testbench is the one locked at release 1.3, and
none of its files changed.

================================================  ========  =====================================
Check                                             Findings  Result
================================================  ========  =====================================
rxbf160's setup at slow in func, 6.25 ns          J1, J2    +0.230 ns, no failing endpoint (release
                                                            2.0's layout: -0.170 ns, 320
                                                            endpoints, R58)
Gate enables at 6.25 ns, every corner and mode    J1        no miss; worst +0.405 ns setup
                                                            (apodization current segment, was
                                                            +0.168), +0.250 ns hold
rxbf160's hold at fast                            J2        +0.036 ns (a macro input, A_MEN)
Clock-tree check, lead as timed and skew          J2        leads 0.098 to 0.170 ns, input setup
                                                            at least 1.025 ns; skew 0.360 ns at
                                                            slow; the lead case refused
rxbf8 rebuilt and signed off with the record      J3        rebuilt on the shared RTL with its
                                                            own 7.35 ns constraints, feed rule
                                                            and lead rule; SIGNOFF PASS rxbf8:
                                                            30 passed, record written (R63);
                                                            leads 0.010 to 0.116 ns against
                                                            their registers' mean
Floorplan check and its failing case              J4        outline 51.97% of the core by the
                                                            frozen synthesis, starting fill
                                                            51.92% (at most 54.6%); a netlist
                                                            with 12% more cell area refused at
                                                            55.44%
================================================  ========  =====================================

-------------------------------------------------------------------------------
8  Channel mask for release 3.1
-------------------------------------------------------------------------------

Release 3.1 adds CHANNEL_MASK as an ECO on release 3.0's layouts of both
designs (Specification, section 17). Findings K1 to K5 came from a review of
that plan, made from the requirements, the plan, the Interface's beam
arithmetic and register map, the registers unit, line sequencer,
apodization, lane and ring node RTL, the released testbench's registers run,
the floorplan check's chain rule, release 3.0's clock arrivals and paths in
its run record, and the sign-off's rules for ECOs, the frozen check and the
testbench. They are listed in the following table.

+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| Item | Failing case                                   | Severity | Fix                                    | Covered by                     |
+======+================================================+==========+========================================+================================+
| K1   | The registers unit has no clock gate, so its   | Serious  | Each new gate takes its clock from the | The clock-tree check on the    |
|      | nearest leaf is a net that clocks flops. A new |          | net that feeds a base gate near it,    | ECO's layout at every corner   |
|      | gate hung there puts its flops at 2.55 ns or   |          | drives one buffer and leaf buffers of  | and mode, and the new flops'   |
|      | later against the base's latest 2.325 ns, and  |          | at most eight flops, as the base's     | arrivals at slow against the   |
|      | about 2.8 ns with the second buffer level that |          | gates do, and its source net is chosen | base's window.                 |
|      | 32 flops need under the fanout limit of 8.     |          | so that its flops land inside the      |                                |
|      |                                                |          | base's window at slow.                 |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| K2   | The new flops stand in the east, where the     | Serious  | The new flops are shared over the      | The floorplan check's chain    |
|      | last stripes' chains run. Stitched by nearest  |          | eight clk chains so that they still    | rule and the scan shift        |
|      | neighbour, they make chains of about 2,027 and |          | differ by at most one flop, each       | simulation on the ECO's        |
|      | 2,096 flops, and the chain rule fails.         |          | spliced where its chain passes         | netlist.                       |
|      |                                                |          | nearest, and the changed links listed. |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| K3   | The released bench writes a random word to     | Serious  | The patched bench maps 16'h0006 and    | The registers and mask entry   |
|      | 16'h0006 and requires status 02. On the        |          | leaves the register at 0; the locked   | on the patched copy, and the   |
|      | patched RTL the write is done with status 00,  |          | bench judges the base only; the ring's | locked bench on the base.      |
|      | the run fails and leaves a random mask behind, |          | responses to 16'h0006 are excepted     |                                |
|      | so the ports differ from release 3.0 at that   |          | from the unchanged ports.              |                                |
|      | address.                                       |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| K4   | A thirteenth bench run breaks the design       | Minor    | The mask test joins the registers run  | The design and bench checks of |
|      | check, which allows twelve.                    |          | (``+test=registers,mask``) within the  | the three mask configurations. |
|      |                                                |          | run time.                              |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| K5   | With the placement and clock tree kept, the    | Serious  | The exceptions list the new flops,     | The frozen check with its      |
|      | new flops are added sinks, a new leaf buffer   |          | gates and gate buffers and the removed | figures and the goal on        |
|      | that takes over a start sink changes its       |          | start cells. Repair works on new cells | ``cells_moved``.               |
|      | driver, and a start cell upsized by repair     |          | and nets only, so no start cell is     |                                |
|      | cannot be legalized while locked, so it moves. |          | resized, and no start sink changes its |                                |
|      |                                                |          | driver.                                |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+

One minor point was taken in the same way: the ring node decodes the
register map on ``ring_clk`` and answered 16'h0006 as unmapped before the
core saw it, so the patch changes its map too, and its status and read paths
join the paths named in the run record.

The covering checks are given in the following table, with their results
in the whole sign-off runs of release 3.1 made from fresh clones (R71 for
rxbf in both grades, R73 for rxbf8), and for the new flops' arrivals the
main build of the same layouts, whose final DEF and netlist are
byte-identical to theirs.

================================================  ========  =====================================
Check                                             Findings  Result
================================================  ========  =====================================
Clock-tree check, every corner and mode           K1        rxbf: insertion 2.340 ns, skew
                                                            0.373 ns at slow, leads 0.098 to
                                                            0.170 ns; rxbf8: 2.499 ns, 0.392 ns
New flops' clock arrival at slow                  K1        rxbf 2.009 to 2.201 ns inside the
                                                            base's 1.964 to 2.325 ns; rxbf8
                                                            2.135 to 2.409 ns inside 2.102 to
                                                            2.495 ns
Floorplan check's chain rule, scan shift          K2        clk chains 2,036 to 2,037 (rxbf) and
simulation on the ECO's netlist                             2,296 to 2,297 (rxbf8); every chain
                                                            shifts
Registers and mask entry on the patched copy,     K3        passes on the patched copy; the mask
locked bench on the base                                    test fails on release 3.0's RTL
                                                            (status 02 at 16'h0006); the base's
                                                            bench unchanged
Design and bench checks of the three mask         K4        12 runs each, design check passed
configurations
Frozen check and ``cells_moved``                  K5        0 moved, 0 resized; rxbf 459 added
                                                            and 168 removed, rxbf8 559 and 164
================================================  ========  =====================================
