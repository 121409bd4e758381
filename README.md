# Arandal-RXBF

Arandal-RXBF (`rxbf`) is the 32-channel receive beamformer of a portable
ultrasound chip, implemented flat on IHP SG13G2 with the yield-approved cell
list. Each channel is delayed by its own piecewise-linear focus delay,
interpolated at 1/16 sample, weighted by its apodization and summed into
24-bit beam samples. With four lanes one beam sample leaves every 8 cycles
and the depth advances by two input samples (17 MS/s). Ten
RM_IHPSG13_1P_256x48_c2_bm_bist macros hold the eight sample windows and the
two tables, and the block is programmed over the chip's register ring on its
own clock.

One layout is signed off in two grades, rxbf at 136 MHz (7.35 ns) and
rxbf160 at 160 MHz (6.25 ns). The derivative rxbf8 is the same RTL at
LANES = 8 under a top of its own. It gives one beam sample for each input
sample (34 MS/s, one every 4 cycles) on a larger outline and is signed off
at 136 MHz. Both designs carry spare cells for metal-only fixes.

<img src="runs/rxbf_release3.png" width="200" alt="rxbf layout of release 3.0 (main build at c62ffdd, byte-identical to R62's), macros on the west">

## 1. Targets and results of release 3.0

The targets are given against the measured results of release 3.0 in the
following table. The rxbf and rxbf160 figures come from run R62 and the
rxbf8 figures from run R63, each a whole sign-off with the project's own
checks in the same run. The gate enables were timed on the main build of
R62's layout, whose final DEF and netlist are byte-identical to R62's. The
design is flat, so the sign-off's timing is its flat timing.

| Target | Limit | rxbf, 136 MHz (R62) | rxbf160, 160 MHz (R62) | rxbf8, 136 MHz (R63) |
|---|---|---|---|---|
| Setup at slow, 5% OCV, 0.22 ns uncertainty | slack >= 0 at 7.35 / 6.25 / 7.35 ns | +1.330 ns func, +7.055 ns shift | +0.230 ns func, +7.055 ns shift | +0.945 ns func, +6.466 ns shift |
| Hold at every corner, 50 ps uncertainty | slack >= 0 | +0.036 ns (fast) | +0.036 ns (fast) | +0.056 ns (fast) |
| Operating power, typical, beamforming window | <= 93.0 / 109.4 / 124.0 mW | 86.74 mW | 101.73 mW | 116.45 mW |
| Clock gate enables, every corner and mode | slack >= 0 | met, as timed at 6.25 ns | +0.405 ns setup (slow), +0.250 ns hold (fast), main build | not timed in this release |
| Ring clock, 100 ns, asynchronous | met | crossings bounded and checked | bounds at 6.25 ns | crossings bounded and checked |
| Port budgets (samples 2.9, line start 3.7, beam 3.3, ring 45 ns) | met | met in func, shift at 40% of 40 ns | met in func, scan ports 2.5 ns in func | met in func, shift at 40% of 40 ns |
| Clock insertion, every sink, corner and mode | <= 3.0 ns | 2.325 ns (clk, slow, maximum RC) | same tree | 2.495 ns (clk, slow, maximum RC) |
| Clock skew, every sink with the macro clock pins | <= 0.6 ns | 0.360 ns slow, 0.149 ns fast | same tree | 0.393 ns slow, 0.124 ns fast |
| Macro clock lead, slow | rxbf 0.05 to 0.25 ns as timed and within the macro's input setup, rxbf8 <= 0.2 ns | 0.098 to 0.170 ns, macro input setup at least 1.025 ns at 6.25 ns | the same | 0.010 to 0.116 ns against the registers' mean |
| Clock slew at registers, typical | <= 150 ps | 100 ps | 100 ps | 104 ps |
| Throughput per lane | >= 4.25 / 5.0 / 4.25 MS/s | 4.257 MS/s (2,048 samples in 16,356 cycles) | 5.009 MS/s | 4.253 MS/s (4,096 samples in 16,372 cycles) |
| Read-to-output latency, 10 + C cycles, held by the bench's assertions | 18 / 18 / 14 | 18 in every run | 18 in every run | 14 in every run |
| Outline aspect, starting fill, die area | 1.4, 52%, <= 3,500,600 / 3,892,500 um2 | 1.400, 51.92% (frozen 51.97%, at most 54.6%), 3,500,576 um2 | same layout | 1.401, 51.94%, 3,892,449 um2 |
| Static IR drop per rail | <= 2% | 0.069% | 0.082% | 0.056% |
| Hold buffers | <= 8% of cell area | 3.91% | same layout | 3.67% |
| Signal / grid layers | Metal1-5 / Metal5, TopMetal1 | as required, no TopMetal2 shape | same layout | as required, no TopMetal2 shape |
| Approved cell list | no other instance | all views from `make kit` (21 cells removed) | same layout | as rxbf |
| Cells, macros aside | 64,000 planned ceiling | 43,294 by the size check (buffers and ties aside), 45,018 synthesized, 71,191 placed with 4,680 spares | same netlist | 55,351 by the size check (buffers and ties aside), 57,823 synthesized, 85,743 placed with 5,328 spares |
| DRC (main and extra rules) and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean |
| Full scan with clock gating, shift at 25 MHz | 9 chains | 8 of 2,027-2,028 on clk, 1 of 254 on ring_clk, spare flops at their ends, shift simulated on the final netlist | same layout | 8 of 2,287-2,288 on clk, 1 of 254 on ring_clk, the same otherwise |
| Spare grid of about 120 um | no logic cell over 100 um from a group | 194 groups, farthest logic cell 90.5 um, 386 spare flops on 7 clk branches and 2 on the ring branch, all off, 13 of 13 items | same layout | 221 groups, farthest logic cell 90.8 um, 440 spare flops on 7 clk branches and 2 on the ring branch, all off, 13 of 13 items |
| Testbench, coverage, mutants | pass, 90%, 26/30 and 14/20 | 12 runs, 99.758% lines, 99.469% branches, 28/30 and 19/20 | 12 runs at 6.25 ns, the same coverage and mutants | 12 runs, 99.757% lines, 99.467% branches, 28/30 and 20/20 |
| Final netlist equal to the synthesis and the RTL | proved | proved, the lane multipliers by random runs (section 5) | the same | proved, the lane multipliers by random runs (section 5) |
| Hand-off views | rebuilt and equal to the committed ones | equal with the spare map, view check 33 of 33 | the same, with `rxbf160_func.sdc` | equal, view check 33 of 33 |

The clock tree, hold buffer, layer, scan, reset, spare and view figures
come from the project's own checks. Each corner's clock tree, and the
comparison with release 2.0, are in `runs/release_history.rst`.

## 2. Status

**Release 3.0 is commit 4409fba, and rxbf, rxbf160 and rxbf8 are signed
off.** No check is open in `signoff/pending`. Each sign-off is given with
its runs in the following table. The recorded runs were made by `make
signoff` and `make DESIGN=rxbf8 signoff` with `SIGNOFF_FLAGS=--record
SIGNOFF_TAG=record` as one command in a fresh clone of commit adebb65
beside the locked limits, with an empty HOME.

| Sign-off | Recorded run | Release run at 4409fba |
|---|---|---|
| rxbf, 136 MHz | R62, `SIGNOFF PASS rxbf: 30 passed`, 93 min for both grades | R64, 31 passed, record 21 of 21 |
| rxbf160, 160 MHz | R62, `SIGNOFF PASS rxbf160: 30 passed` | R65, 31 passed, record 21 of 21 |
| rxbf8, 136 MHz | R63, `SIGNOFF PASS rxbf8: 30 passed`, 59 min | R66, 31 passed, record 21 of 21 |

The commits after 4409fba change documents only, up to bb4e633. Continuous
integration passed 33 of 33 steps in a fresh clone of 4409fba.

## 3. Release 3.1

Release 3.1 adds a channel mask as an ECO on release 3.0's layout. It is in
progress and not yet signed off.

## 4. Building

The project needs the `signoff` command, configured in `signoff/` for each
grade, the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD and KLayout, and the
synthesis, place-and-route, simulation and equivalence tools. Everything
that names those four tools is kept in `tools/`, and `tools/README.rst`
gives their versions and the step each one runs. A design is signed off
only where the command ends `SIGNOFF PASS`.

Results go to `build/`, which is not part of the repository. On a small
disk it can be made by hand as a link to a folder with room before the
first build (for example `ln -s /var/cache/rxbf build`). Every target builds
rxbf by default, and rxbf8 with `DESIGN=rxbf8` into `build/rxbf8`. The main
targets are given in the following table.

| Command | What it does |
|---|---|
| `make test` | The test command of continuous integration, called by `.ci/run`. For both designs: the bench with coverage (with mutants and rxbf160's bench for rxbf), the flow through placement with the floorplan and spare checks and their failing cases, equivalence of the placed netlist and the early sign-off. For rxbf also the error flag's checks and the spare check on the final layout |
| `make signoff` | From a clean checkout through the GDS and hand-off views, the sign-off of each grade into `build/signoff/<grade>`, and the project's own checks. `SIGNOFF_FLAGS` passes `--record` or `--release` on, and `SIGNOFF_TAG=<tag>` names the folders `<grade>_<tag>` |
| `make DESIGN=rxbf8 signoff` | The same for rxbf8 |
| `make handoff` | The hand-off views into `build/handoff`, listed in the Arandal-RXBF Integration Notes, section 10 |
| `make finish`, `make checks` | Synthesis and layout to the final GDS, and the project's own checks with their failing cases |

Further targets time the gate enables (`gate-enables`), sort setup misses
by class (`setup-classes`), measure power (`power`, `power-wholerun`,
`power-table`), apply a metal-only patch list (`ECO_PATCH=<list> finish`,
`patch-paths`, `patch-picture`), run the error flag's benches (`bench-flag`,
`bench-gate`, `flag-mutants`), renew `views/` (`views`) and draw the spares
and lane zones (`spare-picture`, `lane-zones`). A release rebuilds from its
own commit in a fresh clone, as `runs/release_history.rst` gives.

## 5. Open items and known misses

No sign-off check is open for either design. The following points are known.

- The cell count, 45,018 at LANES = 4, is above the planned 32,000, since
  LANES = 4 is the legal value nearest it (Arandal-RXBF Specification,
  section 2). rxbf8, the eight lanes that the plan sized at about 32,000,
  synthesizes to 57,823 against the ceiling of 64,000.
- The spare grid gives 194 groups in rxbf and 221 in rxbf8, against about
  170 and 196 first estimated. A single grid left 812 and 776 cells beyond
  the 100 um reach at the macros' pin edges, so the bands took two rows each
  (`runs/spares.rst`). The spares are 4.0% and 3.9% of the cell area.
- Only `make bench-flag` on the RTL asserts in every cycle that the error
  flag equals the two counters' state, since the sign-off's bench may not
  reach inside the design. The errorflag test shares a run with the valid
  test, because the sign-off takes at most twelve runs.
- No run makes eight position errors in one cycle, so bit 3 of rxbf8's
  position increment takes no part in a run. Equivalence covers it.
- The sign-off's mutant draw takes none of the flag's lines. The seven
  hand-made faults of `make flag-mutants` stand in and are all caught.
- Three of rxbf's mutants survive (the profile arbiter's round-robin mask,
  the lane's interpolation kill at a line start, one lane's preload flag in
  the delay generator), and two of rxbf8's (an extra write of window 7 of a
  word the macro already holds, an inverted request synchronizer). They are
  argued invisible at the ports in `runs/mutants.rst`, with no proof kept.
  Release 2.0's survivor in rxbf8's control draw (19 of 20), the lane's
  access-read flag held out of the core reset (`runs/power.rst`, section 6),
  is not taken by release 3.0's draw (20 of 20), so its argument stands
  unproved and the locked testbench has no test for it.
- The slow and fast parasitics scale the nominal extraction's capacitance by
  1.12 and 0.88, as the sign-off's corners do, and keep its resistance.
- rxbf8's macro lead is measured against the mean of the registers that
  exchange data with each macro, not the latest of them. rxbf's lead is
  aimed at 0.12 ns on placement estimates and is 0.098 to 0.170 ns routed.
- The SRAM's fast view is characterised at -55 C and serves the -40 C
  corner, since the kit ships no other.
- The DRC ran without density rules and fill, and treats the SRAMs as the
  kit's black boxes.
- The timing models cover the functional mode only and leave out exceptions
  given with `-through` or `-to`. The netlist with supply connections has
  had no LVS of its own.
- The lane multipliers' register next states (68 of 16,125 in rxbf in R62,
  69 of 18,115 in rxbf8 in R63) are compared with the RTL by 64 random runs
  of 20,000 cycles, not by proof.
- The two RTL changes of release 3.0 are shown equal in function by the
  testbench at both periods, the gate-level runs and the final netlist's
  comparison with the new RTL. The old and new RTL were not compared
  formally with each other.
- The test mode's reset protocol (reset pins change only with both clocks
  stopped) is written down but not simulated.
- rxbf8's lanes keep 52.5 to 76.0% of their cells in their zones after the
  final placement (rxbf's 75.9 to 89.8%), since the guides serve the first
  global placement only (`make lane-zones`, release 1.2).
- Branch coverage is 99.469% (375 of 377), against 99.455% in release 2.0
  and 99.464% in release 1.3. The same two branches stay uncovered.
- The shift constraints set each spare branch gate's enable to 1, as the
  test enable does, because the sign-off's timer reads a gate's enable
  alone and would otherwise stop the spare flops in shift.
- The metal-only change stage was run on release 2.0 only as a trial (R55,
  `runs/power.rst`, section 5), with two open stubs in the router's wiring
  check and no sign-off.
- The placement rebuffers (4.3 mW in rxbf) were left, because the repair put
  most of them back (`runs/power.rst`, section 3).
- The lane's cached words (384 flops), the arbiters' last-grant registers
  and the registers unit stay on the free clock, because the power goals
  were met without them.
- The floorplan check bounds the starting fill at 54.6%, 5% above the
  frozen 52%. As 5% more cell area than release 2.0 it would be 53.3%.
  Release 3.0 starts at 51.92%.
- rxbf's hold slack fell from +0.050 ns (R53) to +0.036 ns (R62), at the
  apodization table's A_MEN at fast.
- Continuous integration leaves rxbf8's mutants to its whole sign-off, to
  stay near its aim of 20 minutes. It took 17 min 50 s at 4409fba, but 20
  min 33 s at d15c60e while other runs shared the machine.

## 6. Documents

`doc/` holds the Arandal-RXBF Specification (the design, its units,
schedules, budgets, floorplan and clocking), the Arandal-RXBF Interface
(ports, line protocol, ring frames, registers and arithmetic), the
Arandal-RXBF Design Review and the Arandal-RXBF Integration Notes. `runs/`
holds the table of layout and sign-off runs in `runs/README.rst`, a record
of each run that decided something, and the releases from 1.0 to 3.0 with
their runs and rebuild commands in `runs/release_history.rst`.
