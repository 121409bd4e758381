# Arandal-RXBF

Arandal-RXBF (`rxbf`) is the 32-channel receive beamformer of a portable
ultrasound chip, implemented flat on IHP SG13G2 with the yield-approved cell
list at 136 MHz (7.35 ns). Each channel is delayed by its own piecewise-linear
focus delay, interpolated at 1/16 sample, weighted by its apodization and
summed into 24-bit beam samples. With its four lanes one beam sample leaves
every 8 cycles and the depth advances by two input samples (17 MS/s). Ten
RM_IHPSG13_1P_256x48_c2_bm_bist macros hold the eight sample windows and the
two tables, and the block is programmed over the chip's register ring on its
own clock.

Its eight-lane derivative `rxbf8` is the same RTL at LANES = 8 under a top of
its own. It gives one beam sample for each input sample (34 MS/s, one every
4 cycles) on a larger outline, and is signed off beside rxbf (below).

From release 1.2 both designs carry groups of spare cells on a grid of about
120 um over their logic, placed, tied, clocked and stitched so that a later
fix can be made in metal alone (the Arandal-RXBF Specification, section 12).
`runs/rxbf_spares.png` and `runs/rxbf8_spares.png` mark them.

<img src="runs/rxbf_final.png" width="240" alt="finished rxbf layout: the column of ten SRAM macros on the west, the routed logic bands east of it"> <img src="runs/rxbf8_final.png" width="256" alt="finished rxbf8 layout: the same column of macros, and wider bands carrying two lanes each"> <img src="runs/rxbf_spares.png" width="240" alt="rxbf's placement with its 194 spare groups marked in red">

## Release 1.2

Release 1.2 is commit 3ac82c1. It lays rxbf and rxbf8 out again from their
released netlists, outlines, floorplans, clocks and chains, with 194 and 221
spare groups, and signs both off again. Run R36 cloned commit 15e42c4 into an
empty folder and ran `make signoff SIGNOFF_FLAGS=--record` as one command
with an empty HOME: it rebuilt rxbf from the RTL to the GDS and the hand-off
views in 44 minutes and ended `SIGNOFF PASS rxbf: 29 passed; not applicable:
lock, frozen, levels, faults, record`, with every own check passing. The lock
check had nothing to compare there, because that clone stood outside the
folder that holds the locked limits. Run R37 did the same for rxbf8 with
`make DESIGN=rxbf8 signoff SIGNOFF_FLAGS=--record` on commit dec5b92
(later than 15e42c4 by documents only) and ended `SIGNOFF PASS rxbf8: 30
passed; not applicable: frozen, levels, faults, record` in 45 minutes. Commit
3ac82c1 adds both designs' recorded rows. Runs R38 and R39, `signoff run
signoff/rxbf.toml --release` and `signoff run signoff/rxbf8.toml --release`
on R36's and R37's builds brought to that commit, ended `SIGNOFF PASS rxbf:
31 passed; not applicable: frozen, levels, faults` and `SIGNOFF PASS rxbf8:
31 passed; not applicable: frozen, levels, faults` (`runs/spares.rst`).
Later commits change documents, and commit 5e5cb9f the way the Makefile
writes its content stamps, which leaves every stamp and stage as it was.

## Release 1.1

Release 1.1 is commit da712d2. It keeps rxbf 1.0 unchanged and adds rxbf8
1.0. Run R29 cloned commit 0bc6172, which differs from da712d2 only in the
record that R29 wrote, into an empty folder and ran `make DESIGN=rxbf8
signoff SIGNOFF_FLAGS=--record` as one command with an empty HOME: it
rebuilt rxbf8 from the RTL to the GDS and the hand-off views in 50 minutes
and ended `SIGNOFF PASS rxbf8: 30 passed`, with every own check passing.
Run R30, `signoff run signoff/rxbf8.toml --release` on R29's build, ended
`SIGNOFF PASS rxbf8: 31 passed; not applicable: frozen, levels, faults`.
Run R31, rxbf's whole `make signoff` after every change made for rxbf8,
rebuilt its netlist and layout byte-identical and ended `SIGNOFF PASS rxbf:
31 passed; not applicable: frozen, levels, faults`, its record check holding
all 21 items to 1.0's figures (`runs/rxbf8.rst`). The commits after it
led to release 1.2 (above).

## Release 1.0

Release 1.0 of rxbf is commit bc904cf. Run R25 cloned that commit into an
empty folder and ran `make signoff SIGNOFF_FLAGS=--record` as one command
with an empty HOME: it rebuilt everything from the RTL to the GDS and the
hand-off views in 39 minutes and ended `SIGNOFF PASS rxbf: 30 passed`, with
every own check passing and `runs/signoff.csv` unchanged. Run R26,
`signoff run signoff/rxbf.toml --release` on R25's build, ended `SIGNOFF PASS
rxbf: 31 passed; not applicable: frozen, levels, faults`. R25's figures
equal those of R24 given below (`runs/release.rst`). The commits after it
add rxbf8 and leave rxbf's netlist, layout, views and record unchanged
(release 1.1); release 1.2 keeps the netlist and lays it out again with
spare cells.

## Rebuilding a release

Each release rebuilds from its own commit in a fresh clone, with the tool
versions that the commit's `tools/README.rst` gives. Releases 1.0 and 1.1
carry no spare cells, so their layouts are those of their own commits.

| Release | Commit | Command in a clone of the commit | Run that did it |
|---|---|---|---|
| 1.2 | 3ac82c1 | `make signoff` and `make DESIGN=rxbf8 signoff` | R36 (clone of 15e42c4), R37 (clone of dec5b92) |
| 1.1 | da712d2 | `make DESIGN=rxbf8 signoff` for rxbf8 1.0, `make signoff` for rxbf 1.0 | R29 (clone of 0bc6172), R31 (main build at da712d2) |
| 1.0 | bc904cf | `make signoff` | R25 (clone of bc904cf) |

For example, `git clone <repository> rxbf-1.0 && cd rxbf-1.0 && git checkout
bc904cf && make signoff` rebuilds rxbf 1.0 from the RTL to the GDS, its
hand-off views and its sign-off. A commit's own `runs/signoff.csv` holds the
figures that its record check compares with.

## Status of rxbf

**Signed off with spare cells.** The whole sign-off run R36, made by `make
signoff SIGNOFF_FLAGS=--record` as one command in a fresh clone of commit
15e42c4 with an empty HOME, ended `SIGNOFF PASS rxbf: 29 passed; not
applicable: lock, frozen, levels, faults, record`, and the project's own
checks and their failing cases passed on the same database. The release run
R38 checked the lock as well (Release 1.2, above). The figures below come
from R36 and are recorded in `runs/signoff.csv` and `runs/spares.rst`. The clock tree, hold
buffer, TopMetal2, scan, reset, spare and hand-off view figures come from the
project's own checks in the same run.

The netlist is the released one (the RTL was frozen at commit f1f901f and
changed since only in its assertions, below), and the layout is rebuilt with
the spare groups by the flow of commit c74723f.

| Target | Limit | Measured (R36) |
|---|---|---|
| Core clock, setup at slow with 5% OCV, 0.22 ns uncertainty | 7.35 ns, slack >= 0 | +0.832 ns (func), +6.414 ns (shift) |
| Hold at every corner, 50 ps uncertainty | slack >= 0 | +0.063 ns (fast) |
| Ring clock | 100 ns, asynchronous | met, crossings bounded and checked |
| Port budgets (samples 2.9, line start 3.7, beam 3.3, ring 45 ns) | met | met in func; shift at 40% of 40 ns |
| Clock insertion delay, every sink, clk and ring_clk, every corner and mode | <= 3.0 ns | 2.104 ns (clk, slow, maximum RC; own check) |
| Clock skew, every sink incl. macro clock pins | <= 0.6 ns | 0.243 ns slow, 0.105 ns fast (own check) |
| Macros clocked early, slow corner | <= 0.2 ns | 0.008 to 0.130 ns against their registers' mean (own check) |
| Clock slew at registers, typical | <= 150 ps | 71 ps |
| Throughput per lane | >= 4.25 MS/s | 4.257 MS/s (2,048 samples in 16,356 cycles, 4 lanes) |
| Outline: aspect, starting utilization, die area | 1.4, 52%, <= 3,500,600 um2 | 1.400, 52.0%, 3,500,576 um2 (die 1,583.04 x 2,211.30 um) |
| Static IR drop per rail | <= 2% | 0.070% (worst rail, workload power 54.2 mW) |
| Hold buffers | <= 8% of cell area | 3.95% (own check) |
| Signal layers / grid layers | Metal1-5 / Metal5, TopMetal1 | as required; no TopMetal2 shape (own check) |
| Approved cell list | no other instance | all views from `make kit` (21 cells removed) |
| Cells | 64,000 planned ceiling | 43,700 by the size check (buffers and ties aside), 45,590 synthesized; 71,057 placed with 4,656 spare cells |
| DRC (kit deck, main and extra rules) and LVS | clean | 0 markers, LVS clean |
| Scan: full scan with clock gating | 9 chains, shift at 25 MHz | 8 chains of 2,017-2,018 on clk, 1 of 254 on ring_clk, spare flops included; shift simulated on the final netlist |
| Spare cells: groups, reach, ties, flops (own check) | grid of about 120 um, no logic cell over 100 um from a group | 194 groups, farthest logic cell 91.8 um; 386 spare flops on clk, 2 on ring_clk; 8 of 8 items |
| Testbench, coverage, mutants | pass, 90%, 26/30 and 14/20 | 12 runs pass; 99.75% lines, 99.46% branches; 28/30 and 19/20 |
| Equivalence, final netlist to RTL | proved | proved, but 67 of 50,287 compare points (the lane multipliers) rest on 20,000 random cycles |
| Hand-off views | built and equal to the committed ones | equal (rebuilt check, spare map included); own view check 33 of 33 |

The project's clock-tree check reads each corner's own parasitics and gives
the following figures in ns, the same in func and shift (run R36). Skew is
over every sink, the ten macro clock pins and the spare flops included, and
the macro lead is against each macro's own registers.

| Corner | Parasitics | clk insertion | clk skew | Macro lead | ring_clk insertion / skew |
|---|---|---|---|---|---|
| slow | maximum RC | 2.104 | 0.243 | 0.008 to 0.130 | 0.590 / 0.016 |
| typical | nominal | 1.291 | 0.148 | 0.007 to 0.094 | 0.363 / 0.008 |
| fast | minimum RC | 0.850 | 0.105 | -0.000 to 0.070 | 0.234 / 0.005 |

The design is flat, so the sign-off command's timing is its flat timing.
Against release 1.0 (R24) setup fell from +0.866 to +0.832 ns, hold rose
from +0.026 to +0.063 ns, and the workload's power rose from 50.7 to
54.2 mW: 2.2 mW more in the flops, whose count grew by the 388 spare flops
that the clock reaches every cycle, and 1.4 mW more in the clock tree
(`runs/spares.rst`).

## Status of rxbf8

**Signed off with spare cells.** The whole sign-off run R37, made by `make
DESIGN=rxbf8 signoff SIGNOFF_FLAGS=--record` as one command in a fresh clone
of commit dec5b92 with an empty HOME, ended `SIGNOFF PASS rxbf8: 30 passed;
not applicable: frozen, levels, faults, record`, and the project's
own checks and their failing cases passed on the same database. The figures
below come from R37 and are recorded in `runs/signoff.csv` and
`runs/spares.rst`; the clock tree, hold buffer, TopMetal2, scan, reset,
spare and hand-off view figures come from the project's own checks in the
same run.

| Target | Limit | Measured (R37) |
|---|---|---|
| Core clock, setup at slow with 5% OCV, 0.22 ns uncertainty | 7.35 ns, slack >= 0 | +0.703 ns (func), +6.253 ns (shift) |
| Hold at every corner, 50 ps uncertainty | slack >= 0 | +0.074 ns (fast) |
| Ring clock | 100 ns, asynchronous | met, crossings bounded and checked |
| Port budgets (samples 2.9, line start 3.7, beam 3.3, ring 45 ns) | met | met in func; shift at 40% of 40 ns |
| Clock insertion delay, every sink, clk and ring_clk, every corner and mode | <= 3.0 ns | 2.219 ns (clk, slow, maximum RC; own check) |
| Clock skew, every sink incl. macro clock pins | <= 0.6 ns | 0.355 ns slow, 0.133 ns fast (own check) |
| Macros clocked early, slow corner | <= 0.2 ns | -0.009 to 0.121 ns against their registers' mean (own check) |
| Clock slew at registers, typical | <= 150 ps | 63 ps |
| Throughput per lane | >= 4.25 MS/s | 4.253 MS/s (4,096 samples in 16,372 cycles, 8 lanes) |
| Read-to-output latency | 10 + C = 14 cycles | 14, held by the bench's assertions in every run |
| Outline: aspect, starting utilization, die area | 1.4, 52%, <= 3,892,500 um2 | 1.401, 51.94%, 3,892,449 um2 (die 1,668.96 x 2,332.26 um) |
| Static IR drop per rail | <= 2% | 0.059% (worst rail, workload power 66.4 mW) |
| Hold buffers | <= 8% of cell area | 4.34% (own check) |
| Signal layers / grid layers | Metal1-5 / Metal5, TopMetal1 | as required; no TopMetal2 shape (own check) |
| Approved cell list | no other instance | as rxbf |
| Cells | 64,000 ceiling | 56,190 by the size check (buffers and ties aside), 58,724 synthesized; 5,304 spare cells placed |
| DRC (kit deck, main and extra rules) and LVS | clean | 0 markers, LVS clean |
| Scan: full scan with clock gating | 9 chains, shift at 25 MHz | 8 chains of 2,267-2,268 on clk, 1 of 254 on ring_clk, spare flops included; shift simulated on the final netlist |
| Spare cells: groups, reach, ties, flops (own check) | grid of about 120 um, no logic cell over 100 um from a group | 221 groups, farthest logic cell 89.4 um; 440 spare flops on clk, 2 on ring_clk; 8 of 8 items |
| Testbench, coverage, mutants | pass, 90%, 26/30 and 14/20 | 12 runs pass; 99.75% lines, 99.46% branches; 28/30 and 20/20 |
| Equivalence, final netlist to RTL | proved | proved, but 72 of 56,089 compare points (the lane multipliers) rest on 20,000 random cycles |
| Hand-off views | built and equal to the committed ones | equal (rebuilt check, spare map included); own view check 33 of 33 |

The own clock-tree check gives rxbf8's tree in ns, the same in func and
shift (run R37).

| Corner | Parasitics | clk insertion | clk skew | Macro lead | ring_clk insertion / skew |
|---|---|---|---|---|---|
| slow | maximum RC | 2.219 | 0.355 | -0.009 to 0.121 | 0.648 / 0.034 |
| typical | nominal | 1.378 | 0.217 | -0.002 to 0.083 | 0.398 / 0.021 |
| fast | minimum RC | 0.896 | 0.133 | -0.004 to 0.058 | 0.255 / 0.015 |

The floorplan is rxbf's column of macros and five bands, 58 rows (219.2 um)
high, with two lanes in each cluster band: lane 2k in the lower half of its
cluster's zone and lane 2k+1 in the upper half, so that each window's read
bus runs straight east to its own lane. The zones guide the first global
placement only, and every guide stops the flow when it matches no cell
(`make guide-case`). The ECO stage found nothing left to fix on either
design.

## Size

At the first full synthesis the block came to 58,517 cells with eight lanes
and 46,198 with four (flat, approved cells, slow corner). Four lanes is the
legal value nearest the planned 32,000 cells, so LANES = 4 was chosen, and
the frozen RTL synthesizes to 45,600 cells. The count stays above the
estimate and is reported as it is; most of it is the per-channel delay and
apodization state (about 17,600 cells) and the four lanes (about 17,200).
LANES = 8 remains a legal build of the same RTL: it is the derivative
rxbf8, and `make bench-lanes8` also runs the whole bench on rxbf at eight
lanes.

## RTL freeze and outline

The RTL was frozen at commit f1f901f. Its 1,777,786 um2 of cells and macros
fill 52.0% of a core of 1,562.88 by 2,188.62 um (aspect 1.400), inside a die
of 1,583.04 by 2,211.30 um. One change came after the freeze: the lane's and
the delay generator's assertions now wait until the core reset has been seen
(commit 51a949a), because from a random start state they fired before the
synchronous reset had reached the registers. The change makes no gate, and
the synthesized netlist is byte-identical to the frozen one
(`runs/closure.rst`).

rxbf8's outline follows from the same RTL at eight lanes by rxbf's rule and
margins. Its 1,978,035 um2 of cells and macros need 3,434.08 sites by 610.50
rows at 52% and aspect 1.4, rounded up to a core of 3,435 sites by 611 rows
(1,648.80 by 2,309.58 um, aspect 1.401, 51.94%) inside a die of 1,668.96 by
2,332.26 um (3,892,449 um2). The Arandal-RXBF Specification, section 10.4,
derives it with the bands and lane zones.

## Building

The project needs the `signoff` command (the project's sign-off, configured in
`signoff/rxbf.toml` and `signoff/rxbf8.toml`), the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD and
KLayout, and the synthesis, place-and-route, simulation and equivalence tools
named in `tools/README.rst`, which also gives their versions and the step each
one runs. `build/` holds every result and is not part of the repository.

| Command | What it does |
|---|---|
| `make test` | The test command of continuous integration: kit check, bench with mutants and coverage, bench at LANES = 8 and from a random start, flow through placement, placed-design, floorplan and spare checks with their cases, equivalence of the placed netlist, early sign-off; for rxbf8 the bench and coverage, the flow through placement with the floorplan and spare checks, equivalence and early sign-off, and the guide case |
| `make finish` | Synthesis and every layout stage to the final database and GDS |
| `make handoff` | The hand-off views into `build/handoff` (below) |
| `make signoff` | Everything from a clean checkout to GDS and the hand-off views, the whole sign-off run and the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` pass on to the command |
| `make checks` | The project's own checks and their failing cases, the spare check and the hand-off views' check included |
| `make views` | Copies the abstract, the timing models and the spare map into `views/` after a change |
| `make spare-picture` | The finished placement with the spare groups marked |
| `make lane-zones` | Share of each lane's cells in its guide zone after the final placement |

Every target builds rxbf by default and rxbf8 with `DESIGN=rxbf8`, into
`build/rxbf8`; `make DESIGN=rxbf8 signoff` rebuilds rxbf8 from a clean
checkout through its sign-off and own checks.

`make handoff` writes the views that chip integration takes, into
`build/handoff` (rxbf8's, named `rxbf8*`, into `build/rxbf8/handoff`):

| File | View |
|---|---|
| `rxbf.gds` | Merged layout, no TopMetal2 shape |
| `rxbf.lef` | LEF abstract, also committed in `views/` |
| `rxbf_slow_1p08V_125C.lib`, `rxbf_typ_1p20V_25C.lib`, `rxbf_fast_1p32V_m40C.lib` | Timing models in func, each with its corner's parasitics, also committed in `views/` |
| `rxbf.v`, `rxbf_pg.v` | Final netlist, plain and with supply connections |
| `rxbf_slow_1p08V_125C.spef`, `rxbf_typ_1p20V_25C.spef`, `rxbf_fast_1p32V_m40C.spef` | Parasitics at maximum, nominal and minimum RC |
| `rxbf_func.sdc`, `rxbf_shift.sdc` | Constraints of each mode |
| `rxbf_spares.csv` | Spare map: every spare cell with its place, group and clock, also committed in `views/` |

The Arandal-RXBF Integration Notes describe the views and their limits.

## Documents

The documents in `doc/` are the Arandal-RXBF Specification (the design, its
units, schedules, budgets, floorplan and clocking), the Arandal-RXBF
Interface (ports, line protocol, ring frames, registers and arithmetic), the
Arandal-RXBF Design Review and the Arandal-RXBF Integration Notes. `runs/`
holds the table of layout and sign-off runs and a record of each run that
decided something.

## Open items

No sign-off check is open for either design. These points are known and
written down:

- The cell count (45,600 at LANES = 4) is above the planned 32,000, as
  explained under Size. rxbf8, the eight lanes that the plan sized at about
  32,000 cells, synthesizes to 58,724 (56,190 by the size check, against
  the ceiling of 64,000).
- The spare grid gives 194 groups in rxbf and 221 in rxbf8, against about
  170 and 196 first estimated: a single grid over the core left 812 and 776
  cells beyond the 100 um reach at the macros' pin edges, and the bands then
  took two rows each (`runs/spares.rst`). The spares are 4.0% of rxbf's
  cell area and 3.9% of rxbf8's.
- No metal-only fix has been made with the spares yet, so the frozen check
  that holds the base layers has not run; the ECO that follows runs it.
- Two of rxbf8's mutants survive: an extra write of window 7 that stores a
  word the macro already holds, and an inverted request synchronizer, which
  keeps every toggle. `runs/mutants.rst`, section 5, argues both invisible
  at the ports; no proof of either is kept in the project.
- Three of rxbf's mutants survive: the profile arbiter's round-robin mask, the lane's
  interpolation kill at a line start and one lane's preload flag in the delay
  generator. `runs/mutants.rst` gives the runs tried and why no port can show
  them for a valid program.
- The parasitics of the slow and fast corners scale the nominal extraction's
  capacitance by 1.12 and 0.88, as the sign-off's corners do, and keep its
  resistance.
- The macros' early clock is measured against the mean of the registers
  that exchange data with them. Against the latest of those registers,
  rxbf's window 2 leads by 0.241 ns at the slow corner, and rxbf8's window 5
  by 0.227 ns (R36's and R37's own checks), against 0.130 and 0.121 ns at
  most against the mean.
- The SRAM's fast view is characterised at -55 C and serves the -40 C corner,
  since the kit ships no other.
- The DRC ran without density rules and without fill, and treats the SRAMs as
  the kit's black boxes.
- The timing models cover the functional mode only, and leave out timing
  exceptions given with `-through` or `-to`. The netlist with supply
  connections has had no LVS of its own.
- The sign-off's comparison of the final netlist with the RTL settles 67 of
  its 50,287 compare points in rxbf, and 72 of 56,089 in rxbf8 (the lane
  multipliers), by 20,000 random cycles, not by proof.
- The reset protocol of the test mode (reset pins change only with both
  clocks stopped) is written down but not simulated.
- rxbf8's lanes keep 52.5 to 76.0% of their cells in their halves of the
  cluster zones after the final placement (rxbf's 75.9 to 89.8% in whole
  zones), since the guides serve the first global placement only (`make
  lane-zones` on the layouts of release 1.2).
- The continuous integration leaves rxbf8's mutants to its whole sign-off,
  to stay near its 20 minutes.
- STATUS bit 1 always reads 0 over the ring, because a STATUS read is itself
  the one pending request.
