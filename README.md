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

<img src="runs/rxbf_final.png" width="240" alt="finished rxbf layout: the column of ten SRAM macros on the west, the routed logic bands east of it"> <img src="runs/rxbf8_final.png" width="256" alt="finished rxbf8 layout: the same column of macros, and wider bands carrying two lanes each">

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
all 21 items to 1.0's figures (`runs/rxbf8.rst`). Later commits change documents only.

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
(release 1.1).

## Status of rxbf

**Signed off.** The whole sign-off run R24, made by `make signoff
SIGNOFF_FLAGS=--record` on commit c6fd006, ended `SIGNOFF PASS rxbf: 30
passed; not applicable: frozen, levels, faults, record`, and the project's
own checks and their failing cases passed on the same database.
`signoff/pending` lists no open item. The figures below come from R24 and
are recorded in `runs/signoff.csv` and `runs/release.rst`. The clock tree,
hold buffer, TopMetal2, scan, reset and hand-off view figures come from the
project's own checks in the same run. Run R31, `make signoff` at commit
da712d2 after the changes made for rxbf8, passed again with every figure
equal to R24's but the simulation time (`runs/rxbf8.rst`).

The layout is the one of run R22: the RTL was frozen at commit f1f901f and
changed since only in its assertions (below), the layout flow is that of
commit 7ae11a6, and the synthesized netlist and the finished database are
unchanged.

| Target | Limit | Measured (R24) |
|---|---|---|
| Core clock, setup at slow with 5% OCV, 0.22 ns uncertainty | 7.35 ns, slack >= 0 | +0.866 ns (func), +6.589 ns (shift) |
| Hold at every corner, 50 ps uncertainty | slack >= 0 | +0.026 ns (fast) |
| Ring clock | 100 ns, asynchronous | met, crossings bounded and checked |
| Port budgets (samples 2.9, line start 3.7, beam 3.3, ring 45 ns) | met | met in func; shift at 40% of 40 ns |
| Clock insertion delay, every sink, clk and ring_clk, every corner and mode | <= 3.0 ns | 2.082 ns (clk, slow, maximum RC; own check) |
| Clock skew, every sink incl. macro clock pins | <= 0.6 ns | 0.268 ns slow, 0.112 ns fast (own check) |
| Macros clocked early, slow corner | <= 0.2 ns | 0.017 to 0.146 ns against their registers' mean (own check) |
| Clock slew at registers, typical | <= 150 ps | 77 ps |
| Throughput per lane | >= 4.25 MS/s | 4.257 MS/s (2,048 samples in 16,356 cycles, 4 lanes) |
| Outline: aspect, starting utilization, die area | 1.4, 52%, <= 3,500,600 um2 | 1.400, 52.0%, 3,500,576 um2 (die 1,583.04 x 2,211.30 um) |
| Static IR drop per rail | <= 2% | 0.072% (worst rail, workload power 50.7 mW) |
| Hold buffers | <= 8% of cell area | 4.03% (own check) |
| Signal layers / grid layers | Metal1-5 / Metal5, TopMetal1 | as required; no TopMetal2 shape (own check) |
| Approved cell list | no other instance | all views from `make kit` (21 cells removed) |
| Cells | 64,000 planned ceiling | 43,700 by the size check (buffers and ties aside), 45,590 synthesized |
| DRC (kit deck, main and extra rules) and LVS | clean | 0 markers, LVS clean |
| Scan: full scan with clock gating | 9 chains, shift at 25 MHz | 8 chains of 1,969-1,970 on clk, 1 of 252 on ring_clk; shift simulated on the final netlist |
| Testbench, coverage, mutants | pass, 90%, 26/30 and 14/20 | 12 runs pass; 99.7% lines, 99.5% branches; 28/30 and 19/20 |
| Equivalence, final netlist to RTL | proved | proved, but 67 of 50,287 compare points (the lane multipliers) rest on 20,000 random cycles |
| Hand-off views | built and equal to the committed ones | equal (rebuilt check); own view check 33 of 33 |

The project's clock-tree check reads each corner's own parasitics and gives
the following figures in ns, the same in func and shift (runs R24 and R25;
`runs/clock_tree.rst`). Skew is over every sink, the ten macro clock pins
included, and the macro lead is against each macro's own registers.

| Corner | Parasitics | clk insertion | clk skew | Macro lead | ring_clk insertion / skew |
|---|---|---|---|---|---|
| slow | maximum RC | 2.082 | 0.268 | 0.017 to 0.146 | 0.584 / 0.010 |
| typical | nominal | 1.281 | 0.167 | 0.008 to 0.095 | 0.361 / 0.006 |
| fast | minimum RC | 0.836 | 0.112 | 0.002 to 0.061 | 0.233 / 0.004 |

The design is flat, so the sign-off command's timing is its flat timing.

## Status of rxbf8

**Signed off.** The whole sign-off run R29, made by `make DESIGN=rxbf8 signoff
SIGNOFF_FLAGS=--record` as one command in a fresh clone of commit 0bc6172
with an empty HOME, ended `SIGNOFF PASS rxbf8: 30 passed; not applicable:
frozen, levels, faults, record`, and the project's own checks and their
failing cases passed on the same database. The figures below come from R29
and are recorded in `runs/signoff.csv` and `runs/rxbf8.rst`; the clock tree,
hold buffer, TopMetal2, scan, reset and hand-off view figures come from the
project's own checks in the same run.

| Target | Limit | Measured (R29) |
|---|---|---|
| Core clock, setup at slow with 5% OCV, 0.22 ns uncertainty | 7.35 ns, slack >= 0 | +0.704 ns (func), +6.826 ns (shift) |
| Hold at every corner, 50 ps uncertainty | slack >= 0 | +0.028 ns (fast) |
| Ring clock | 100 ns, asynchronous | met, crossings bounded and checked |
| Port budgets (samples 2.9, line start 3.7, beam 3.3, ring 45 ns) | met | met in func; shift at 40% of 40 ns |
| Clock insertion delay, every sink, clk and ring_clk, every corner and mode | <= 3.0 ns | 2.496 ns (clk, slow, maximum RC; own check) |
| Clock skew, every sink incl. macro clock pins | <= 0.6 ns | 0.466 ns slow, 0.176 ns fast (own check) |
| Macros clocked early, slow corner | <= 0.2 ns | -0.046 to 0.111 ns against their registers' mean (own check) |
| Clock slew at registers, typical | <= 150 ps | 74 ps |
| Throughput per lane | >= 4.25 MS/s | 4.253 MS/s (4,096 samples in 16,372 cycles, 8 lanes) |
| Read-to-output latency | 10 + C = 14 cycles | 14, held by the bench's assertions in every run |
| Outline: aspect, starting utilization, die area | 1.4, 52%, <= 3,892,500 um2 | 1.401, 51.94%, 3,892,449 um2 (die 1,668.96 x 2,332.26 um) |
| Static IR drop per rail | <= 2% | 0.058% (VSS, workload power 62.1 mW) |
| Hold buffers | <= 8% of cell area | 3.66% (own check) |
| Signal layers / grid layers | Metal1-5 / Metal5, TopMetal1 | as required; no TopMetal2 shape (own check) |
| Approved cell list | no other instance | as rxbf |
| Cells | 64,000 ceiling | 56,190 by the size check (buffers and ties aside), 58,724 synthesized |
| DRC (kit deck, main and extra rules) and LVS | clean | 0 markers, LVS clean |
| Scan: full scan with clock gating | 9 chains, shift at 25 MHz | 8 chains of 2,212-2,213 on clk, 1 of 252 on ring_clk; shift simulated on the final netlist |
| Testbench, coverage, mutants | pass, 90%, 26/30 and 14/20 | 12 runs pass; 99.75% lines, 99.46% branches; 28/30 and 20/20 |
| Equivalence, final netlist to RTL | proved | proved, but 72 of 56,089 compare points (the lane multipliers) rest on 20,000 random cycles |
| Hand-off views | built and equal to the committed ones | equal (rebuilt check); own view check 33 of 33 |

The own clock-tree check gives rxbf8's tree in ns, the same in func and
shift (R28 and R29; `runs/rxbf8.rst`).

| Corner | Parasitics | clk insertion | clk skew | Macro lead | ring_clk insertion / skew |
|---|---|---|---|---|---|
| slow | maximum RC | 2.496 | 0.466 | -0.046 to 0.111 | 0.620 / 0.027 |
| typical | nominal | 1.529 | 0.277 | -0.014 to 0.080 | 0.381 / 0.016 |
| fast | minimum RC | 0.980 | 0.176 | -0.003 to 0.065 | 0.247 / 0.011 |

The floorplan is rxbf's column of macros and five bands, 58 rows (219.2 um)
high, with two lanes in each cluster band: lane 2k in the lower half of its
cluster's zone and lane 2k+1 in the upper half, so that each window's read
bus runs straight east to its own lane. The zones guide the first global
placement only, and every guide stops the flow when it matches no cell
(`make guide-case`). The layout closed on its first floorplan, and the ECO
stage found nothing left to fix.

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
| `make test` | The test command of continuous integration: kit check, bench with mutants and coverage, bench at LANES = 8 and from a random start, flow through placement, placed-design and floorplan checks, equivalence of the placed netlist, early sign-off; for rxbf8 the bench and coverage, the flow through placement with the same checks, equivalence and early sign-off, and the guide case |
| `make finish` | Synthesis and every layout stage to the final database and GDS |
| `make handoff` | The hand-off views into `build/handoff` (below) |
| `make signoff` | Everything from a clean checkout to GDS and the hand-off views, the whole sign-off run and the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` pass on to the command |
| `make checks` | The project's own checks and their failing cases, the hand-off views' check included |
| `make views` | Copies the abstract and the timing models into `views/` after a change |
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
- Two of rxbf8's mutants survive: an extra write of window 7 that stores a
  word the macro already holds, and an inverted request synchronizer, which
  keeps every toggle. `runs/mutants.rst`, section 5, argues both invisible
  at the ports; the proof for the second was run outside the project and is
  not kept.
- Three of rxbf's mutants survive: the profile arbiter's round-robin mask, the lane's
  interpolation kill at a line start and one lane's preload flag in the delay
  generator. `runs/mutants.rst` gives the runs tried and why no port can show
  them for a valid program.
- The parasitics of the slow and fast corners scale the nominal extraction's
  capacitance by 1.12 and 0.88, as the sign-off's corners do, and keep its
  resistance.
- The macros' early clock is measured against the mean of the registers
  that exchange data with them. Against the latest of those registers,
  window 2 leads by 0.217 ns at the slow corner (`runs/clock_tree.rst`).
  In rxbf8 window 5 leads its latest register by 0.303 ns and windows 2, 3
  and 6 by 0.205 to 0.265 ns (R29's own check), against 0.111 ns at most
  against the mean.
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
- rxbf8's lanes keep 55 to 77% of their cells in their halves of the
  cluster zones after the final placement (rxbf's 76 to 91% in whole
  zones), since the guides serve the first global placement only.
- The continuous integration leaves rxbf8's mutants to its whole sign-off,
  to stay near its 20 minutes.
- STATUS bit 1 always reads 0 over the ring, because a STATUS read is itself
  the one pending request.
