# Arandal-RXBF

Arandal-RXBF (`rxbf`) is the 32-channel receive beamformer of a portable
ultrasound chip, implemented flat on IHP SG13G2 with the yield-approved cell
list at 136 MHz (7.35 ns), and from release 3.0 also as the fast grade
`rxbf160` at 160 MHz (6.25 ns) on the same layout. Each channel is delayed by its own piecewise-linear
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

Release 1.3 makes STATUS bit 1 an error flag, 1 while either error counter
is nonzero, on the masks of release 1.2: spare cells are rewired in Metal1
to Metal3 with Via1 and Via2, and every other layer keeps every shape (the
Specification, section 14). `runs/rxbf_patch.png` and `runs/rxbf8_patch.png`
show the used spares and the new wires.

Release 2.0 is a new mask set for both designs that lowers the operating
power, counted over the beamforming lines of the workload, by clock gating:
40 new gates in rxbf (48 in rxbf8) stop the registers that hold between
loads, the spare flops stand on gated branches that are off, and the clock
tree's leaves are sized for slew rather than the largest drive. The function
is unchanged at the ports in every cycle (the Specification, section 15).

Release 3.0 closes rxbf's layout at 160 MHz on the slow corner for a front
end that samples at 40 MS/s, so that one mask set is signed off both as
rxbf at 136 MHz and as rxbf160 at 160 MHz. Each macro is clocked beside the
gate of its own read registers, and two adds of the lanes and the delay
generator do part of their work in the stage before, with no stage added
(the Specification, section 16). rxbf8 shares the RTL and is rebuilt and
signed off again at 136 MHz.

<img src="runs/rxbf_release3.png" width="240" alt="finished rxbf layout of release 3.0 (main build at c62ffdd, byte-identical to R62's): the column of ten SRAM macros on the west, the routed logic bands east of it"> <img src="runs/rxbf8_release3.png" width="256" alt="finished rxbf8 layout of release 3.0 (main build at c62ffdd): the same column of macros, and wider bands carrying two lanes each"> <img src="runs/rxbf_spares.png" width="240" alt="rxbf's placement of release 1.2 with its 194 spare groups marked in red">

## Release 3.0

Release 3.0 is commit 4409fba, a new mask set for rxbf closed at 160 MHz on
the slow corner and signed off as rxbf at 136 MHz and as the fast grade
rxbf160 at 160 MHz, and rxbf8 rebuilt on the same RTL at 136 MHz. Release
2.0's layout missed 6.25 ns by 0.170 ns on 320 endpoints (R58), 308 of them
macro reads. Synthesis and layout at 6.25 ns with each macro fed beside its
own read gate closed it (+0.206 ns, R59), and the two planned RTL changes
kept it closed (+0.230 ns, R60). Run R62 cloned commit adebb65 into an empty
folder beside the locked limits and ran `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_TAG=record` as one command with an empty HOME: it built rxbf from the
RTL to the GDS and the hand-off views and signed the one database off in
both grades in 93 minutes, ending `SIGNOFF PASS rxbf: 30 passed; not
applicable: frozen, levels, faults, record` and `SIGNOFF PASS rxbf160: 30
passed; not applicable: frozen, levels, faults, record`, with every own
check and case passing. Run R63 did the same for rxbf8 with `make
DESIGN=rxbf8 signoff SIGNOFF_FLAGS=--record SIGNOFF_TAG=record` in 59 minutes
and ended `SIGNOFF PASS rxbf8: 30 passed; not applicable: frozen, levels,
faults, record`. Commit 4409fba adds the three recorded rows. Runs R64 and R65, `signoff run
signoff/rxbf.toml --release` and `signoff run signoff/rxbf160.toml --release`
on R62's build brought to that commit, each into an out folder of its own,
ended `SIGNOFF PASS rxbf: 31 passed; not applicable: frozen, levels, faults`
and `SIGNOFF PASS rxbf160: 31 passed; not applicable: frozen, levels,
faults`, each record check holding 21 of 21 figures. Run R66, `signoff run
signoff/rxbf8.toml --release` on R63's build at the same commit, ended
`SIGNOFF PASS rxbf8: 31 passed; not applicable: frozen, levels, faults`,
record 21 of 21. Later commits change documents only. Continuous integration passed 33 of 33 steps in a
fresh clone of 4409fba (17 minutes 50 seconds).
The attempts, the baseline and the before-and-after table are in
`runs/fast_grade.rst`.

## Release 2.0

Release 2.0 is commit 1874f7c, a new mask set for rxbf and rxbf8 with
clock gating that lowers the operating power, counted over the beamforming
lines of the workload run, from 101.45 to 86.48 mW in rxbf (goal 93.0 mW)
and from 132.22 to 114.76 mW in rxbf8 (goal 124.0 mW). The whole-run
averages that earlier releases gave fall from 54.1 to 37.6 mW and from 66.3
to 48.0 mW. Run R53 cloned commit f30d536 into an empty folder beside the
locked limits and ran `make signoff SIGNOFF_FLAGS=--record` as one command
with an empty HOME: it built rxbf from the RTL to the GDS and the hand-off
views and signed it off in 46 minutes, ending `SIGNOFF PASS rxbf: 30 passed;
not applicable: frozen, levels, faults, record`, with every own check and
case passing. Run R54 did the same for rxbf8 with `make DESIGN=rxbf8 signoff
SIGNOFF_FLAGS=--record` in 55 minutes and ended `SIGNOFF PASS rxbf8: 30
passed; not applicable: frozen, levels, faults, record`. Commit 1874f7c
adds both designs' recorded rows. Runs R56 and R57, `signoff run
signoff/rxbf.toml --release` and `signoff run signoff/rxbf8.toml --release`
on R53's and R54's builds brought to that commit, ended `SIGNOFF PASS rxbf:
31 passed; not applicable: frozen, levels, faults` and `SIGNOFF PASS rxbf8:
31 passed; not applicable: frozen, levels, faults`, each record check
holding 21 of 21 figures. Later commits change documents only. Continuous integration passed 32 of 32 steps in a fresh
clone of a5ad9d4 (17 minutes, with R53 sharing the machine). The tables by
unit, the attempts and the clock-tree fixes are in `runs/power.rst`.

## Release 1.3

Release 1.3 is commit f0ca5f0. It gives STATUS bit 1 the error flag in
rxbf and rxbf8 by a metal-only change of release 1.2, which the build
rebuilds from its released registers unit and holds to the sums of its
netlist and final DEF. Run R42 cloned commit a3178f2 into an empty folder
beside the locked limits and ran `make signoff SIGNOFF_FLAGS=--record` as one
command with an empty HOME: it rebuilt the base from the RTL, checked it
against release 1.2, patched it and signed it off with the hand-off views in
49 minutes, ending `SIGNOFF PASS rxbf: 31 passed; not applicable: levels,
faults, record` with the frozen check passed and every own check passing.
Run R43 did the same for rxbf8 with `make DESIGN=rxbf8 signoff
SIGNOFF_FLAGS=--record` on commit 05c4fa4 (later than a3178f2 by tests and
continuous integration only) and ended `SIGNOFF PASS rxbf8: 31 passed; not
applicable: levels, faults, record` in 63 minutes, but the project's
clock-tree check that follows failed on a spare tie left with no load (Status
of rxbf8, below). Commit 9ec4ad3 settles that check, and run R46 ran the
own checks again on R43's build brought to commit 78f2fe7: 6 of 6 passed,
with every failing case refused; the one-command run was not repeated.
Commit f0ca5f0 adds
both designs' recorded rows. Runs R44 and R45, `signoff run signoff/rxbf.toml
--release` and `signoff run signoff/rxbf8.toml --release` on R42's and R43's
builds brought to that commit, ended `SIGNOFF PASS rxbf: 32 passed; not
applicable: levels, faults` and `SIGNOFF PASS rxbf8: 32 passed; not
applicable: levels, faults`, each record check holding 21 of 21 figures
(`runs/patch.rst`). Later commits change documents only. Continuous
integration passed 28 of 28 steps in a fresh clone of d0c031d.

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
Release 1.3 rebuilds release 1.2's layout as its base from its own commit
(`base/`), and stops if that base differs from the one of commit 3ac82c1.
Release 2.0 builds its own layout from its RTL and no longer makes that
base; a later metal-only change on it names its patch list in `ECO_PATCH`.
Release 3.0's `make signoff` signs rxbf's layout off in both of its grades.

| Release | Commit | Command in a clone of the commit | Run that did it |
|---|---|---|---|
| 3.0 | 4409fba | `make signoff` (rxbf and rxbf160) and `make DESIGN=rxbf8 signoff` | R62, R63 (clones of adebb65) |
| 2.0 | 1874f7c | `make signoff` and `make DESIGN=rxbf8 signoff` | R53, R54 (clones of f30d536) |
| 1.3 | f0ca5f0 | `make signoff` and `make DESIGN=rxbf8 signoff` | R42 (clone of a3178f2), R43 (clone of 05c4fa4) |
| 1.2 | 3ac82c1 | `make signoff` and `make DESIGN=rxbf8 signoff` | R36 (clone of 15e42c4), R37 (clone of dec5b92) |
| 1.1 | da712d2 | `make DESIGN=rxbf8 signoff` for rxbf8 1.0, `make signoff` for rxbf 1.0 | R29 (clone of 0bc6172), R31 (main build at da712d2) |
| 1.0 | bc904cf | `make signoff` | R25 (clone of bc904cf) |

For example, `git clone <repository> rxbf-1.0 && cd rxbf-1.0 && git checkout
bc904cf && make signoff` rebuilds rxbf 1.0 from the RTL to the GDS, its
hand-off views and its sign-off. A commit's own `runs/signoff.csv` holds the
figures that its record check compares with.

## Status of rxbf

**Signed off as release 3.0, as rxbf at 136 MHz and as rxbf160 at 160 MHz.**
The whole sign-off run R62, made by `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_TAG=record` as one command in a fresh clone of commit adebb65 beside
the locked limits with an empty HOME, built rxbf and signed the one final
database off in both grades in 93 minutes: `SIGNOFF PASS rxbf: 30 passed;
not applicable: frozen, levels, faults, record` and `SIGNOFF PASS rxbf160: 30
passed; not applicable: frozen, levels, faults, record`, with both power
goals met, and the project's own checks (6 of 6), their failing cases (15 of
15), the view check (33 of 33) and the floorplan check (20 of 20) passed on
the same database. The figures below come from R62 and are recorded in
`runs/signoff.csv` and `runs/fast_grade.rst`. The clock tree, hold buffer,
TopMetal2, scan, reset, spare, floorplan and hand-off view figures come
from the project's own checks in the same run, and the gate enables from
the main build of the same layout, whose final DEF and netlist are
byte-identical to R62's. The release runs R64 and R65 on R62's build at
release commit 4409fba passed in both grades (31 passed each, record 21 of
21).

| Target | Limit | rxbf, 136 MHz (R62) | rxbf160, 160 MHz (R62) |
|---|---|---|---|
| Core clock, setup at slow with 5% OCV, 0.22 ns uncertainty | 7.35 / 6.25 ns, slack >= 0 | +1.330 ns (func), +7.055 ns (shift) | +0.230 ns (func), +7.055 ns (shift) |
| Hold at every corner, 50 ps uncertainty | slack >= 0 | +0.036 ns (fast) | +0.036 ns (fast) |
| Operating power, typical, over the beamforming window | <= 93.0 / <= 109.4 mW | 86.74 mW | 101.73 mW |
| Clock gate enables, every corner and mode | slack >= 0 | met, as timed at 6.25 ns | worst +0.405 ns setup (slow, apodization current segment), +0.250 ns hold (fast), own report |
| Ring clock | 100 ns, asynchronous | met, crossings bounded and checked | met, bounds at 6.25 ns |
| Port budgets (samples 2.9, line start 3.7, beam 3.3, ring 45 ns) | met | met in func; shift at 40% of 40 ns | met in func; scan ports 2.5 ns in func |
| Clock insertion delay, every sink, clk and ring_clk, every corner and mode | <= 3.0 ns | 2.325 ns (clk, slow, maximum RC; own check) | the same tree |
| Clock skew, every sink incl. macro clock pins | <= 0.6 ns | 0.360 ns slow, 0.149 ns fast (own check) | the same tree |
| Macro lead as timed, slow (read registers' early arrival plus credit, less the macro's late arrival) | 0.05 to 0.25 ns, within each macro's input setup | 0.098 to 0.170 ns; input setup at least 1.025 ns at 6.25 ns (own check) | the same |
| Clock slew at registers, typical | <= 150 ps | 100 ps | 100 ps |
| Throughput per lane | >= 4.25 / >= 5.0 MS/s | 4.257 MS/s (2,048 samples in 16,356 cycles, 4 lanes) | 5.009 MS/s |
| Read-to-output latency | 10 + C = 18 cycles | 18, held by the bench's assertions in every run | 18, in every run at 6.25 ns |
| Outline: aspect, utilization, die area | 1.4, 52% frozen, <= 3,500,600 um2 | 1.400; the frozen synthesis fills 51.97%, this netlist starts at 51.92% (at most 54.6%); 3,500,576 um2 | the same layout |
| Static IR drop per rail | <= 2% | 0.069% (worst rail, at the operating power) | 0.082% |
| Hold buffers | <= 8% of cell area | 3.91% (own check) | the same layout |
| Signal layers / grid layers | Metal1-5 / Metal5, TopMetal1 | as required; no TopMetal2 shape (own check) | the same layout |
| Approved cell list | no other instance | all views from `make kit` (21 cells removed) | the same layout |
| Cells | 64,000 planned ceiling | 43,294 by the size check (buffers and ties aside), 45,018 synthesized (macros aside); 71,191 placed with 4,680 spare cells | the same netlist |
| DRC (kit deck, main and extra rules) and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean |
| Scan: full scan with clock gating | 9 chains, shift at 25 MHz | 8 chains of 2,027-2,028 on clk, 1 of 254 on ring_clk, spare flops at their ends; shift simulated on the final netlist | the same layout |
| Spare cells and branches (own check) | grid of about 120 um, no logic cell over 100 um from a group | 194 groups, farthest logic cell 90.5 um; 386 spare flops behind 7 branch gates of clk and 2 behind the ring branch, every branch off; 13 of 13 items | the same layout |
| Testbench, coverage, mutants | pass, 90%, 26/30 and 14/20 | 12 runs pass; 99.758% lines, 99.469% branches; 28/30 and 19/20, survivors those of release 2.0 | 12 runs pass at 6.25 ns; the same coverage and mutants |
| Equivalence, final netlist to the synthesis and to the RTL | proved | proved to the synthesis; to the RTL, 68 of 16,125 register next states (the lane multipliers) rest on 64 runs of 20,000 random cycles | the same |
| Hand-off views | built and equal to the committed ones | equal (rebuilt check, spare map included); own view check 33 of 33 | the same views, with `rxbf160_func.sdc` |

The project's clock-tree check reads each corner's own parasitics and gives
the following figures in ns (run R62). Skew is over every sink, the ten
macro clock pins included. The macro lead is the timer's, judged at slow
in func; at the other corners it is given for reference.

| Corner | Parasitics | clk insertion | clk skew | Macro lead as timed | ring_clk insertion / skew |
|---|---|---|---|---|---|
| slow | maximum RC | 2.325 | 0.360 | 0.098 to 0.170 | 0.660 / 0.024 |
| typical | nominal | 1.438 | 0.227 | 0.058 to 0.103 | 0.406 / 0.013 |
| fast | minimum RC | 0.942 | 0.149 | 0.031 to 0.064 | 0.260 / 0.008 |

The design is flat, so the sign-off command's timing is its flat timing.
Release 2.0's layout missed 6.25 ns by 0.170 ns on 320 endpoints (R58),
308 of them macro reads whose clock shared only the tree's first buffers
with their read registers. Against release 2.0 (R53), setup at 7.35 ns rose
from +0.930 to +1.330 ns, hold fell from +0.050 to +0.036 ns, the hold
buffers fell from 4.94% to 3.91%, and the skew over every sink rose from
0.246 to 0.360 ns, since each macro now leads its own read registers. The
attempts and the before-and-after table are in `runs/fast_grade.rst`.

## Status of rxbf8

**Signed off as release 3.0 at 136 MHz.** rxbf8 shares the RTL that release
3.0 changed, so it was rebuilt on its own constraints, flow settings and
outline of release 2.0 and signed off again. The whole sign-off run R63,
made by `make DESIGN=rxbf8 signoff SIGNOFF_FLAGS=--record SIGNOFF_TAG=record`
as one command in a fresh clone of commit adebb65 beside the locked limits
with an empty HOME, ended `SIGNOFF PASS rxbf8: 30 passed; not applicable:
frozen, levels, faults, record` in 59 minutes, with the operating power goal
met, and the project's own checks (6 of 6), their failing cases (14 of 14),
the view check (33 of 33) and the floorplan check (19 of 19) passed on the
same database. Its final DEF and netlist equal the main build's. The figures
below come from R63 and are recorded in `runs/signoff.csv`; the clock tree,
hold buffer, TopMetal2, scan, reset, spare and view figures come from the
project's own checks in the same run. The release run R66 on R63's build at
release commit 4409fba passed (31 passed, record 21 of 21).

| Target | Limit | Measured (R63) |
|---|---|---|
| Operating power, typical, over the beamforming window | <= 124.0 mW | 116.45 mW (release 2.0: 114.76 mW) |
| Core clock, setup at slow with 5% OCV, 0.22 ns uncertainty | 7.35 ns, slack >= 0 | +0.945 ns (func), +6.466 ns (shift) |
| Hold at every corner, 50 ps uncertainty | slack >= 0 | +0.056 ns (fast) |
| Ring clock | 100 ns, asynchronous | met, crossings bounded and checked |
| Port budgets (samples 2.9, line start 3.7, beam 3.3, ring 45 ns) | met | met in func; shift at 40% of 40 ns |
| Clock insertion delay, every sink, clk and ring_clk, every corner and mode | <= 3.0 ns | 2.495 ns (clk, slow, maximum RC; own check) |
| Clock skew, every sink incl. macro clock pins | <= 0.6 ns | 0.393 ns slow, 0.124 ns fast (own check) |
| Macros clocked early, slow corner | <= 0.2 ns | 0.010 to 0.116 ns against their registers' mean (own check) |
| Clock slew at registers, typical | <= 150 ps | 104 ps |
| Throughput per lane | >= 4.25 MS/s | 4.253 MS/s (4,096 samples in 16,372 cycles, 8 lanes) |
| Read-to-output latency | 10 + C = 14 cycles | 14, held by the bench's assertions in every run |
| Outline: aspect, starting utilization, die area | 1.4, 52%, <= 3,892,500 um2 | 1.401, 51.94%, 3,892,449 um2 (die 1,668.96 x 2,332.26 um) |
| Static IR drop per rail | <= 2% | 0.056% (worst rail, at the operating power) |
| Hold buffers | <= 8% of cell area | 3.67% (own check) |
| Signal layers / grid layers | Metal1-5 / Metal5, TopMetal1 | as required; no TopMetal2 shape (own check) |
| Approved cell list | no other instance | as rxbf |
| Cells | 64,000 ceiling | 55,351 by the size check (buffers and ties aside), 57,823 synthesized (macros aside); 85,743 placed with 5,328 spare cells |
| DRC (kit deck, main and extra rules) and LVS | clean | 0 markers, LVS clean |
| Scan: full scan with clock gating | 9 chains, shift at 25 MHz | 8 chains of 2,287-2,288 on clk, 1 of 254 on ring_clk, spare flops at their ends; shift simulated on the final netlist |
| Spare cells and branches (own check) | grid of about 120 um, no logic cell over 100 um from a group | 221 groups, farthest logic cell 90.8 um; 440 spare flops behind 7 branch gates of clk and 2 behind the ring branch, every branch off; 13 of 13 items |
| Testbench, coverage, mutants | pass, 90%, 26/30 and 14/20 | 12 runs pass; 99.757% lines, 99.467% branches; 28/30 and 20/20 |
| Equivalence, final netlist to the synthesis and to the RTL | proved | proved to the synthesis; to the RTL, 69 of 18,115 register next states (the lane multipliers) rest on 64 runs of 20,000 random cycles |
| Hand-off views | built and equal to the committed ones | equal (rebuilt check, spare map included); own view check 33 of 33 |

The own clock-tree check gives rxbf8's tree in ns (run R63), the same in
func and shift, with the spare flops stopped in func as in rxbf.

| Corner | Parasitics | clk insertion | clk skew | Macro lead | ring_clk insertion / skew |
|---|---|---|---|---|---|
| slow | maximum RC | 2.495 | 0.393 | 0.010 to 0.116 | 0.652 / 0.023 |
| typical | nominal | 1.507 | 0.220 | 0.018 to 0.072 | 0.401 / 0.013 |
| fast | minimum RC | 0.947 | 0.124 | 0.008 to 0.049 | 0.259 / 0.008 |

Against release 2.0 (R54), setup rose from +0.928 to +0.945 ns and hold
stayed near +0.056 ns; the operating power rose from 114.76 to 116.45 mW,
which no table by unit breaks down in this release. rxbf8's gate enables
were not timed again in this release.

## Size

At the first full synthesis the block came to 58,517 cells with eight lanes
and 46,198 with four (flat, approved cells, slow corner). Four lanes is the
legal value nearest the planned 32,000 cells, so LANES = 4 was chosen, and
the frozen RTL synthesizes to 45,590 cells, the ten macros aside, as every
synthesized count in this README and the sign-off's record give it (45,577
with the error flag of release 1.3, 44,513 in release 2.0, whose clock
gates take the place of the hold multiplexers of five register groups, and
45,018 in release 3.0, synthesized at 6.25 ns with the split adds of the fast
grade). The count stays above the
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
(`runs/closure.rst`). The first change of the function after the freeze is
release 1.3's error flag, made at the change request for it (commit ed555de):
the registers unit of release 1.2 stays in `base/rtl` for the bench's case
that must fail on it. Release 2.0 adds clock gates and their enables only
(commit 69fd026) and removes the registers unit's unread table-busy input.
Release 3.0 moves part of the lane's product add and of the delay
generator's write-back end into the stage before each, so that the layout
closes at 160 MHz (commits 75f1688 and 8efac36). Every register keeps its
value in every cycle, and the outline stays as frozen. The floorplan check
holds it to the frozen synthesis and bounds the starting fill of the
current netlist at 54.6% (51.92% in release 3.0).

rxbf8's outline follows from the same RTL at eight lanes by rxbf's rule and
margins. Its 1,978,035 um2 of cells and macros need 3,434.08 sites by 610.50
rows at 52% and aspect 1.4, rounded up to a core of 3,435 sites by 611 rows
(1,648.80 by 2,309.58 um, aspect 1.401, 51.94%) inside a die of 1,668.96 by
2,332.26 um (3,892,449 um2). The Arandal-RXBF Specification, section 10.4,
derives it with the bands and lane zones.

## Building

The project needs the `signoff` command (the project's sign-off, configured in
`signoff/rxbf.toml`, `signoff/rxbf160.toml` and `signoff/rxbf8.toml`), the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD and
KLayout, and the synthesis, place-and-route, simulation and equivalence tools
named in `tools/README.rst`, which also gives their versions and the step each
one runs. `build/` holds every result and is not part of the repository.

| Command | What it does |
|---|---|
| `make test` | The test command of continuous integration: kit check, bench with mutants and coverage (and rxbf160's bench at 6.25 ns), bench at LANES = 8 and from a random start, the error flag's hand-made faults, flow through placement, placed-design, floorplan and spare checks with their cases (the starting fill's included), equivalence of the placed netlist, early sign-off, the flag's cycle check on the RTL and its failing case on release 1.2's registers, the spare check on the final layout with its cases (unlisted use, a branch turned on or left off, a branch removed, a spare flop on the free clock, a load behind a buffer on a spare Q, a missing patch list), the errorflag test on the final netlist; for rxbf8 the bench and coverage, the flow through placement with the floorplan and spare checks, equivalence and early sign-off, and the guide case |
| `make finish` | Synthesis, the layout stages and the final database and GDS |
| `make power`, `make power-wholerun`, `make power-table` | The sign-off's power check alone over the beamforming window; the same over the whole workload run, as releases 1.0 to 1.3 gave it; the table by unit from a power run's instance report (`POWER_RUN`) |
| `make gate-enables` | Setup and hold on every clock gate's enable at each corner and mode of the finished layout, at the design's own functional constraints (6.25 ns for rxbf), and the worst of each group of gates |
| `make setup-classes` | Failing setup endpoints of the finished layout by register class, with the worst path of each and its reconvergence credit |
| `make ECO_PATCH=<list> finish`, `make patch-paths`, `make patch-picture` | A metal-only change on the routed database by a patch list (Patch lists for metal-only changes); the slack of its paths; a picture of it |
| `make bench-flag`, `make bench-gate`, `make flag-mutants` | The errorflag test with the flag's per-cycle check on the RTL; on a gate netlist (`GATE_NETLIST`); against seven hand-made faults of the flag |
| `make handoff` | The hand-off views into `build/handoff` (below) |
| `make signoff` | Everything from a clean checkout to GDS and the hand-off views, the whole sign-off run of each grade (rxbf, then rxbf160) into `build/signoff/<grade>` and the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` pass on to the command, and `SIGNOFF_TAG=<tag>` names the folders `build/signoff/<grade>_<tag>` |
| `make checks` | The project's own checks and their failing cases, the spare check and the hand-off views' check included |
| `make views` | Copies the abstract, the timing models and the spare map into `views/` after a change (and the mask list of a metal-only change) |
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
| `rxbf160_func.sdc` | Functional constraints of the 160 MHz grade (its shift constraints are `rxbf_shift.sdc`) |
| `rxbf_spares.csv` | Spare map: every spare cell with its place, group, clock, branch gate and use, also committed in `views/` |
| `rxbf_masks.txt` | With `ECO_PATCH` only: the layers that the metal-only change alters, from the streams before and after it |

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

- The cell count (45,018 at LANES = 4 in release 3.0) is above the planned
  32,000, as explained under Size. rxbf8, the eight lanes that the plan
  sized at about 32,000 cells, synthesizes to 57,823 (against the ceiling of
  64,000).
- The spare grid gives 194 groups in rxbf and 221 in rxbf8, against about
  170 and 196 first estimated: a single grid over the core left 812 and 776
  cells beyond the 100 um reach at the macros' pin edges, and the bands then
  took two rows each (`runs/spares.rst`). The spares are 4.0% of rxbf's
  cell area and 3.9% of rxbf8's.
- The flag's equality with the two counters is asserted in every cycle only
  by `make bench-flag` on the RTL, since the sign-off's bench may not reach
  inside the design; its runs compare STATUS bit 1 at every read served.
  The errorflag test shares a run with the valid test, because the sign-off
  takes at most twelve runs.
- No run makes eight position errors in one cycle, so bit 3 of rxbf8's
  position increment, which only the flag's new gate reads besides the
  counter, takes no part in a run; equivalence covers it.
- The sign-off's mutant draw takes none of the flag's lines; the seven
  hand-made faults of `make flag-mutants` stand in and are all caught.
- Two of rxbf8's mutants survive: an extra write of window 7 that stores a
  word the macro already holds, and an inverted request synchronizer, which
  keeps every toggle. `runs/mutants.rst`, section 5, argues both invisible
  at the ports; no proof of either is kept in the project. In release 2.0
  rxbf8's control draw also had a survivor (19 of 20): the lane's
  access-read flag held out of the synchronous core reset, argued invisible
  in `runs/power.rst`, section 6. Release 3.0's draw catches 20 of 20 and
  does not take that line, so the argument still stands unproved, and the
  locked testbench has no test for it.
- Three of rxbf's mutants survive: the profile arbiter's round-robin mask, the lane's
  interpolation kill at a line start and one lane's preload flag in the delay
  generator. `runs/mutants.rst` gives the runs tried and why no port can show
  them for a valid program.
- The parasitics of the slow and fast corners scale the nominal extraction's
  capacitance by 1.12 and 0.88, as the sign-off's corners do, and keep its
  resistance.
- rxbf8's macros' early clock is measured against the mean of the
  registers that exchange data with them, not against the latest of them.
  rxbf's is measured as the timer sees it against its read registers, and
  the tree step aims it at 0.12 ns on placement estimates; after routing
  the leads are 0.098 to 0.170 ns.
- The SRAM's fast view is characterised at -55 C and serves the -40 C corner,
  since the kit ships no other.
- The DRC ran without density rules and without fill, and treats the SRAMs as
  the kit's black boxes.
- The timing models cover the functional mode only, and leave out timing
  exceptions given with `-through` or `-to`. The netlist with supply
  connections has had no LVS of its own.
- The sign-off's comparison of the final netlist with the RTL leaves 68 of
  rxbf's 16,125 register next states (R62) and 69 of rxbf8's 18,115 (R63),
  the lane multipliers, to 64 random runs of 20,000 cycles, not to proof.
- The reset protocol of the test mode (reset pins change only with both
  clocks stopped) is written down but not simulated.
- rxbf8's lanes keep 52.5 to 76.0% of their cells in their halves of the
  cluster zones after the final placement (rxbf's 75.9 to 89.8% in whole
  zones), since the guides serve the first global placement only (`make
  lane-zones` on the layouts of release 1.2).
- The continuous integration leaves rxbf8's mutants to its whole sign-off,
  to stay near its 20 minutes.
- The branch coverage of release 3.0 is 99.469% (375 of 377), against
  99.455% for release 2.0 and 99.464% for release 1.3: the same two
  branches stay uncovered.
- The sign-off's timer reads a clock gate's enable alone, so with a branch
  gate's enable tied low it would stop the spare flops in shift too. The
  shift constraints set each branch gate's enable to 1, as the test enable
  makes it in that mode, with its reason beside it; in func the spare flops
  take no clock and end their chains, so no flop takes its scan input from
  one.
- The metal-only change stage was run on release 2.0 only as a trial (R55,
  `make ECO_PATCH=tests/cases/spare_patch_small.csv finish` in a build folder
  of its own): five rows, one of them turning on the west strip's branch,
  rewired with Metal1 to Metal3, Via1 and Via2 only, the patch check and the
  spare check (13 of 13) passing; the router's wiring check counts two open
  stubs, as in release 1.3. No sign-off ran on that trial layout.
- The placement rebuffers (4.3 mW in rxbf) were read and left: removing
  those with slack to spare broke setup before repair, and the repair put
  most of them back (`runs/power.rst`, section 3).
- The lane's cached words (384 flops), the arbiters' last-grant registers
  and the registers unit stay on the free clock; they were not needed for
  the goals.
- The floorplan check bounds the starting fill at 54.6%, 5% above the
  frozen 52%. Stated as 5% more cell area than release 2.0, the bound would
  be 53.3%. Release 3.0 starts at 51.92%, inside both.
- rxbf's hold slack fell from +0.050 to +0.036 ns in release 3.0, at the
  apodization table's A_MEN at fast. It is met at every corner.
- The two RTL changes of release 3.0 are shown equal in function by the
  testbench at both periods, the gate-level runs and the comparison of the
  final netlist with the new RTL; the old and new RTL were not compared
  formally with each other.
- Release 2.0's power at 160 MHz (101.42 mW) was measured by the power
  check alone, in a checkout of release 2.0 with rxbf160's configuration
  added, on its final netlist and DEF kept from the main build.
- Continuous integration now also runs rxbf160's bench and the starting
  fill's case; it took 20 minutes 33 seconds in a fresh clone of d15c60e
  while other runs shared the machine, against the aim of 20 minutes.
