===============================================================================
Arandal-RXBF Design Review
===============================================================================

-------------------------------------------------------------------------------
1  Findings
-------------------------------------------------------------------------------

The implementation plan was reviewed before any design work by reviewers who had
no part in it and worked from the requirements and the plan alone. They worked
concrete cases through it and reported only faults they could show with a
failing case. Findings D1 to D13 came from that review, and D14 to D16 from a
second review of the fixed plan, which looked at the crossing and the resets.
Every finding is fixed in the design. The findings are listed in the following
table.

+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| Item | Failing case                                   | Severity | Fix, or reason for none                | Covered by                     |
+======+================================================+==========+========================================+================================+
| D1   | With three read slots per channel in a         | Serious  | The window port belongs cycle by cycle | Testbench run at LANES = 8     |
|      | 16-cycle frame and reads on demand, a channel  |          | to the channel the lane processes.     | with profiles through all four |
|      | whose delay falls by 4 samples over the line   |          | Each channel caches two words and      | word-boundary phases and the   |
|      | (23.2 samples at depth 0, whole delay 3, 2, 1  |          | reads a new one in its own cycle as    | steepest slopes of both signs. |
|      | and 0 over depths 131 to 8190) needs a new     |          | the first pipeline stage. Writes use   | Assertions check that every    |
|      | word in four output periods in a row. In one   |          | the cycles without a read, from a      | read reaches the output        |
|      | of them it gets no slot, so the lane stalls or |          | write buffer.                          | exactly 10 + C cycles later    |
|      | uses a stale sample.                           |          |                                        | and never waits.               |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| D2   | Measured from the first to the last beam_valid | Serious  | beam_cycles is the sum over lines of   | Workload run, which prints the |
|      | of several lines, the throughput includes the  |          | each line's span plus one. The         | three FIGURE lines over whole  |
|      | gap between lines, at least T0 or about 100    |          | interface states the line-start        | lines at that spacing, against |
|      | cycles. Two lines of 8191 outputs give 4.244   |          | spacing that loses no output.          | the locked goal.               |
|      | MS/s per lane.                                 |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| D3   | After a write (request and acknowledge toggles | Serious  | Each side sees the other side's reset  | Crossing runs: each reset      |
|      | both 1), a ring reset alone clears the request |          | through an indicator that the other    | alone and both together in     |
|      | toggle. If the core's synchronizer resolves    |          | reset sets asynchronously. While it is | every cycle of a transfer in   |
|      | one edge before its reset indicator, the core  |          | set, the side copies the synchronized  | both directions, from random   |
|      | sees a new request and replays the held one,   |          | toggle into its reference and does not | start states, with a random    |
|      | or writes the reset value to address 0. In the |          | act. The held request and response     | extra synchronizer cycle. No   |
|      | mirror case a core reset during a request lets |          | registers have no reset.               | write may be replayed, lost    |
|      | the ring report a lost write as done. Zero-    |          |                                        | silently or falsely            |
|      | delay simulation shows neither.                |          |                                        | acknowledged.                  |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| D4   | Line B starts in cycle 50, during line A's     | Serious  | Every table fetch and window read      | Testbench run with line starts |
|      | preload. A's fetches of cycles 48 and 49       |          | carries its line tag. Data of an ended | at every cycle offset across   |
|      | return after B has emptied the next-entry      |          | line is dropped and counted in         | the preload and aborts in      |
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
| D7   | At LANES = 4 the depth advances by 2 per       | Minor    | Line lengths, depths and zone ends     | Testbench run of the longest   |
|      | output, so a line of 8191 outputs reaches      |          | count input samples, at most 8191, at  | line at the chosen LANES.      |
|      | depth 16,380 and beam_depth wraps at output    |          | both values of LANES.                  |                                |
|      | 4096.                                          |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| D8   | The 45 ns ring budgets against the 40 ns shift | Minor    | The ring budgets apply in func only.   | Shift-mode timing of the sign- |
|      | period leave about -5.5 ns.                    |          | In shift the functional ports are      | off run.                       |
|      |                                                |          | constrained at 40% of the period.      |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| D9   | A core reset during a ring table write moves   | Minor    | The macros' inputs come from registers | Table-reset run: rst_n         |
|      | the macro's address and enable, which came     |          | that are cleared synchronously, and    | asserted during table writes,  |
|      | from registers with asynchronous reset, inside |          | the tables keep their contents through | then every entry read back.    |
|      | the macro's setup and hold window, so another  |          | a core reset.                          |                                |
|      | entry can be written.                          |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| D10  | sg13g2_slgcp_1 exists only at x1. Eight scan-  | Minor    | At most six flops per gate, or a       | Clock checks of the sign-off   |
|      | flop clock pins and about 80 um of wire give   |          | buffer after the gate.                 | run.                           |
|      | 152 ps of slew at the typical corner, over 150 |          |                                        |                                |
|      | ps.                                            |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| D11  | The clock path from the pin to the far corner  | Minor    | The trunk runs on Metal5 and Metal4    | Insertion-delay script.        |
|      | of the west strip is about 2.5 mm. With an x8  |          | with repeaters at least 250 um apart.  |                                |
|      | buffer every 100 um it costs about 2.5 ns      |          |                                        |                                |
|      | before the first branch, and over 3.0 ns in    |          |                                        |                                |
|      | all.                                           |          |                                        |                                |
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
| D14  | After one completed write (LINE_LENGTH = 2000) | Serious  | Each domain's own reset also sets its  | Crossing runs, with odd and    |
|      | the ring's request toggle is 1. A core reset   |          | indicator, through a settle counter of | even numbers of transfers      |
|      | alone clears the core's synchronizer and       |          | at least 6 cycles after release, until | before each reset alone and an |
|      | reference to 0 and LINE_LENGTH to its reset    |          | the toggle synchronizer has refilled   | access in the first cycle      |
|      | value, while the ring's toggle stays 1. The    |          | and the reference has copied it. No    | after each reset ends.         |
|      | core's indicator is set only by a ring reset,  |          | request is started or accepted before  |                                |
|      | so it is clear, and about two clocks after     |          | then.                                  |                                |
|      | release the core sees 1 against 0 and repeats  |          |                                        |                                |
|      | the old write. In the mirror case a ring reset |          |                                        |                                |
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
|      | core enabling a write to the 13-bit            |          | asynchronous set, before any logic     | transfer.                      |
|      | LINE_LENGTH shadow and ring_rst_n falling near |          | uses it. The toggle passes four flops, |                                |
|      | that clk edge, the indicator removes the write |          | so it cannot overtake the indicator.   |                                |
|      | enable inside the setup window, so some bits   |          |                                        |                                |
|      | load and others hold, or a clock gate          |          |                                        |                                |
|      | glitches. A core reset can likewise put the    |          |                                        |                                |
|      | ring node's state machine into an illegal      |          |                                        |                                |
|      | state.                                         |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+


-------------------------------------------------------------------------------
2  Checked and found to hold
-------------------------------------------------------------------------------

The reviewers also worked the following items through and found no fault: the
table preload (64 fetches, last data in cycle 86), the minimum segment length,
the ten-stage pipeline count, the window depth against a delay spread of about
103 samples, pin counts and pitch on every edge, routing along the bands, the
port budgets, static IR drop with TopMetal1 supply pins, case analysis of
``scan_en`` and ``scan_mode`` across the modes, and scan chains inside one clock
domain without lockup latches. The Arandal-RXBF Specification derives these
figures.

-------------------------------------------------------------------------------
3  Status of the covering runs
-------------------------------------------------------------------------------

The table names the test or run that covers each finding. Their results are
recorded with the runs, and a finding counts as closed only when its covering
run has passed on the design as built.
