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
at 136 MHz. Both designs carry spare cells for metal-only fixes. Release
3.1 adds CHANNEL_MASK, a register that leaves chosen channels out of every
beam sum, as an ECO on release 3.0's routed layouts of both designs; its
configurations are rxbf_mask, rxbf160_mask and rxbf8_mask. Release 3.2
signs the same netlists and layouts off again, with the design's own
checks made to wait for the synchronous core reset, as a test-mode reset
needs, and the throughput counted over whole output periods.

<img src="runs/rxbf_mask.png" width="200" alt="rxbf layout of release 3.1 with the channel mask's new cells marked (main build at c3f8915, byte-identical to R71's and R77's), macros on the west">

## 1. Targets and results of release 3.2

The targets are given against the measured results of release 3.2 in the
following table. The rxbf_mask and rxbf160_mask figures come from run R77
and the rxbf8_mask figures from run R78, each a whole sign-off with the
project's own checks in the same run, made by `make signoff` from fresh
clones of commits dd5d656 (R77) and 72e5a77 (R78), and held by the release
runs at a94d911. The gate enables and the mask's named paths were
timed on the main build of release 3.1's layouts, which R77 and R78 rebuilt
byte for byte. The design is flat, so the sign-off's timing is its flat
timing.

| Target | Limit | rxbf_mask, 136 MHz (R77) | rxbf160_mask, 160 MHz (R77) | rxbf8_mask, 136 MHz (R78) |
|---|---|---|---|---|
| Setup at slow, 5% OCV, 0.22 ns uncertainty | slack >= 0 at 7.35 / 6.25 / 7.35 ns | +1.330 ns func, +7.054 ns shift | +0.230 ns func, +7.054 ns shift | +0.886 ns func, +6.021 ns shift |
| Hold at every corner, 50 ps uncertainty | slack >= 0 | +0.030 ns (fast, A_MEN of the apodization table) | +0.030 ns (fast) | +0.026 ns (fast, a scan link into the delay generator) |
| Operating power, typical, beamforming window | <= 93.0 / 109.4 / 124.0 mW | 86.96 mW | 101.98 mW | 116.85 mW |
| No start cell moved (frozen check, `cells_moved`) | 0 | 0; 459 cells added, 168 removed, 0 resized | the same layout | 0; 559 cells added, 164 removed, 0 resized |
| Mask paths and new gate enables, every corner and mode | slack >= 0 | worst +0.516 ns setup at 6.25 ns (lane mask bit select), +0.132 ns hold (fast) | the same | +1.833 ns setup, +0.119 ns hold (fast) |
| Clock gate enables, every corner and mode | slack >= 0 | 226 gates, +0.396 ns setup (slow, 6.25 ns), +0.250 ns hold (fast), main build | the same | 242 gates, +1.547 ns setup (slow), +0.249 ns hold (fast), main build |
| Ring clock, 100 ns, asynchronous | met | crossings bounded and checked | bounds at 6.25 ns | crossings bounded and checked |
| Port budgets (samples 2.9, line start 3.7, beam 3.3, ring 45 ns) | met | met in func, shift at 40% of 40 ns | met in func, scan ports 2.5 ns in func | met in func, shift at 40% of 40 ns |
| Clock insertion, every sink, corner and mode | <= 3.0 ns | 2.340 ns (clk, slow) | same tree | 2.499 ns (clk, slow) |
| Clock skew, every sink with the macro clock pins | <= 0.6 ns | 0.373 ns slow, 0.149 ns fast | same tree | 0.392 ns slow, 0.138 ns fast |
| New flops inside the base's window at slow | 1.964 to 2.325 / 2.102 to 2.495 ns | 2.009 to 2.201 ns | same tree | 2.135 to 2.409 ns |
| Macro clock lead, slow | rxbf 0.05 to 0.25 ns as timed and within the macro's input setup, rxbf8 <= 0.2 ns | 0.098 to 0.170 ns | the same | 0.006 to 0.117 ns against the registers' mean |
| Throughput per lane | >= 4.25 / 5.0 / 4.25 MS/s | 4.250 MS/s (2,048 samples in 16,384 cycles) | 5.000 MS/s | 4.250 MS/s (4,096 samples in 16,384 cycles) |
| Read-to-output latency, 10 + C cycles, held by the bench's assertions | 18 / 18 / 14 | 18 in every run | 18 in every run | 14 in every run |
| Outline, pins | release 3.0's | held by the frozen check, abstract pins equal to release 3.0's | the same | the same |
| Static IR drop per rail | <= 2% | 0.069% | 0.082% | 0.056% |
| Hold buffers | <= 8% of cell area | 3.90% | same layout | 3.65% |
| Signal / grid layers, approved cells | Metal1-5 / Metal5, TopMetal1; approved list | as required, no TopMetal2 shape, all views from `make kit` | same layout | as required |
| Cells, macros aside | 64,000 planned ceiling | 43,386 by the size check, 45,147 synthesized, 71,482 placed with 4,680 spares | same netlist | 55,578 by the size check, 58,140 synthesized, 86,132 placed with 5,328 spares |
| DRC (main and extra rules) and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean |
| Full scan with clock gating, shift at 25 MHz | 9 chains, clk chains within one flop | 8 of 2,036-2,037 on clk, 1 of 254 on ring_clk, shift simulated on the final netlist | same layout | 8 of 2,296-2,297 on clk, 1 of 254 on ring_clk |
| Spares | none used, every branch off | 194 groups, 13 of 13 items with no patch list | same layout | 221 groups, 13 of 13 items |
| Testbench, coverage, mutants | pass, 90%, 26/30 and 14/20 | 12 runs with the mask test, 99.760% lines, 99.474% branches, 28/30 and 19/20; 7 of 7 hand-made mask faults caught | 12 runs at 6.25 ns, the same | 12 runs, 99.760% lines, 99.471% branches, 28/30 and 20/20 |
| Final netlist equal to the patched synthesis and RTL | proved | proved, the lane multipliers by random runs | the same | proved, the lane multipliers by random runs |
| Hand-off views | rebuilt and equal to the committed ones | equal, view check 33 of 33, 14 masks changed against release 3.0 | the same, with `rxbf160_func.sdc` | equal, view check 33 of 33, 14 masks changed |

The clock tree, hold buffer, layer, scan, reset, spare, abstract and view
figures come from the project's own checks. `runs/channel_mask.rst` records
the ECO, and `runs/release_history.rst` the releases with their tables
and rebuild commands.

## 2. Status

**Release 3.2 is commit a94d911, and rxbf_mask, rxbf160_mask and rxbf8_mask
are signed off.** No check is open in `signoff/pending`. Each sign-off is
given with its runs in the following table. The recorded runs were made by
`make signoff` and `make DESIGN=rxbf8 signoff` with `THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record SIGNOFF_TAG=record` in a fresh clone beside the
locked limits, with an empty HOME: R77 of dd5d656 as one command, and R78
of 72e5a77, whose layout `make DESIGN=rxbf8 synth finish mask-final handoff`
had built in the same clone while R77 ran its DRC.

| Sign-off | Recorded run | Release run at a94d911 |
|---|---|---|
| rxbf_mask, 136 MHz | R77, `SIGNOFF PASS rxbf_mask: 31 passed`, 134 min for both grades | R79, `SIGNOFF PASS rxbf_mask: 32 passed`, record 21 of 21, 22 min |
| rxbf160_mask, 160 MHz | R77, `SIGNOFF PASS rxbf160_mask: 31 passed` | R80, `SIGNOFF PASS rxbf160_mask: 32 passed`, record 21 of 21, 22 min |
| rxbf8_mask, 136 MHz | R78, `SIGNOFF PASS rxbf8_mask: 31 passed`, 70 min after a 12 min build | R81, `SIGNOFF PASS rxbf8_mask: 32 passed`, record 21 of 21, 27 min |

Release 3.2 signs off the layouts of release 3.1 (commit 12dccfc). The base
configurations rxbf, rxbf160 and rxbf8 stay signed off by release 3.0
(commit 4409fba) for release 3.0's layouts, which `make LAYOUT=base
signoff` rebuilds. Their rows in `runs/signoff.csv` are release 3.0's, with
the workload count of that release, so they were not run again here.
Continuous integration passed 40 of 40 steps in fresh clones of dd5d656
(31 min 48 s, beside R77) and a94d911 (29 min 0 s, beside R79), above its
aim of 20 minutes because a sign-off shared the machine both times.

## 3. Releases 3.1 and 3.2 against release 3.0

The ECO keeps release 3.0's placement, clock tree and most wiring: no start
cell moved, 98.76% of rxbf's start nets and 98.77% of rxbf8's kept their
wires, and rxbf160 still closes at 6.25 ns with the same +0.230 ns. It is a
new mask set from the base layers to Metal5; TopVia1 and TopMetal1 are
unchanged. The base configurations rxbf, rxbf160 and rxbf8 describe
release 3.0's layouts, which make rebuilds from `rtl/` and holds to release
3.0's hashes before the ECO.

Release 3.2 changes simulation code, the testbench's throughput count and
a comment of the shift constraints. The design's checks of the top, the
apodization and the reduction now wait for the synchronous core reset, and
a test-mode bench (`make bench-test-mode`) follows the test protocol's
resets from random start states. The synthesized netlists are
byte-identical to release 3.1's, so the layouts and every recorded figure
but the throughput are release 3.1's (`runs/test_mode.rst`).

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
| `make test` | The test command of continuous integration, called by `.ci/run`. For both designs: the bench with coverage (with mutants and rxbf160's bench for rxbf), the test-mode runs from a random start state on the RTL and its mask copy (`bench-test-mode`), the flow through placement with the floorplan and spare checks and their failing cases, equivalence of the placed netlist and the early sign-off, on release 3.0's base. For rxbf also the test-mode runs' failure on checks that do not wait for the synchronous core reset (`test-mode-case`), the error flag's checks, the spare check on the base's final layout, the mask entry of the bench on the patched copy (`bench-mask`), the mask test's failure on release 3.0's RTL (`mask-case`), the hand-made mask faults (`mask-mutants`) and the base check's failing case (`mask-base-case`) |
| `make signoff` | From a clean checkout: release 3.0's base through the GDS, held to release 3.0's hashes and layers, the channel mask's ECO on it (`mask-final`), the hand-off views, the sign-off of rxbf_mask and rxbf160_mask into `build/signoff/<configuration>`, and the project's own checks on the ECO's layout. `SIGNOFF_FLAGS` passes `--record` or `--release` on, `SIGNOFF_TAG=<tag>` names the folders `<configuration>_<tag>`, and `SIGNOFF_JOBS` sets the command's jobs apart from the layout's `THREADS` |
| `make DESIGN=rxbf8 signoff` | The same for rxbf8_mask |
| `make LAYOUT=base signoff` | Release 3.0's sign-off of the base with rxbf and rxbf160 (rxbf8 with `DESIGN=rxbf8`) |
| `make handoff` | The hand-off views of the ECO's layout into `build/mask/handoff` (the base's into `build/handoff` with `LAYOUT=base`), listed in the Arandal-RXBF Integration Notes, sections 10 and 15 |
| `make finish`, `make mask-final`, `make checks` | Synthesis and layout of the base to its final GDS, the ECO on it, and the project's own checks with their failing cases |

The ECO's own targets time the mask's paths (`mask-paths`, with its failing
case `mask-paths-case`), print the frozen
exceptions (`mask-except`), count the start nets whose wiring was kept
(`mask-wiring`) and draw the new cells (`mask-picture`). Further targets
time the gate enables (`gate-enables`), sort setup misses
by class (`setup-classes`), measure power (`power`, `power-wholerun`,
`power-table`), apply a metal-only patch list (`ECO_PATCH=<list> finish`,
`patch-paths`, `patch-picture`), run the error flag's benches (`bench-flag`,
`bench-gate`, `flag-mutants`), renew `views/` (`views`) and draw the spares
and lane zones (`spare-picture`, `lane-zones`). A release rebuilds from its
own commit in a fresh clone, as `runs/release_history.rst` gives.

## 5. Open items and known misses

No sign-off check is open for either design. The following points are known.

- The hold at fast of releases 3.1 and 3.2 is +0.030 ns against release
  3.0's +0.036 ns, on the same path into the apodization table's A_MEN: the
  detailed router moved a neighbour of its launch net, which lost 1.5 fF of
  wire.
- The new cells' and nets' cones are found by random simulation of the base
  and patched netlists; a base net stands in for a copied one only where an
  exhaustive comparison over its support proves them equal. What the
  simulation misses is left to the sign-off's equivalence with the patched
  synthesis, which passed; a first version with unproved stand-ins failed
  it on one register (`runs/channel_mask.rst`, section 3).
- The global route of the ECO is judged by trial runs only. Estimating
  parasitics inside the stage's routing session changed its detailed route,
  so the stage keeps no estimate; a trial gave +0.208 ns setup and +0.034 ns
  hold at global route for rxbf.
- The sign-off's mutant draw takes none of the mask's lines. Seven hand-made
  faults (`make mask-mutants`) stand in and are all caught. An eighth, the
  lane mask bit's gate enabled in every cycle, is invisible at the ports,
  since the weight register reads the bit only in the cycle after a step;
  it is argued, not proved.
- Two base decap cells (sg13g2_decap_4) were among the fillers that the ECO
  removes, and the filler step puts back plain fill cells only.
- The 14 changed masks run from the base layers to Metal5, where the plan
  called every mask layer changed; TopVia1 and TopMetal1 of the supply grid
  are unchanged.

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
  stopped) is simulated on the RTL and the channel mask's copy from 8
  random start states, not on the final netlist.
- After a test-mode reset with the clocks stopped, the registers that only
  the synchronous core reset clears keep their power-up state, and
  `beam_valid` rose during capture in 3 of 8 start states of rxbf. The
  Interface, section 8, does not say whether its outputs after a core reset
  hold in test mode, so the test-mode bench does not check it.
- `make DESIGN=rxbf8 bench-random` compiles the bench with the rxbf top,
  while its random start names rxbf8, and writes into rxbf's build folder.
  It is not a step of continuous integration and was not run.
- rxbf8's lanes keep 52.5 to 76.0% of their cells in their zones after the
  final placement (rxbf's 75.9 to 89.8%), since the guides serve the first
  global placement only (`make lane-zones`, release 1.2).
- Branch coverage is 99.469% (375 of 377), against 99.455% in release 2.0
  and 99.464% in release 1.3. The same two branches stay uncovered.
- The shift constraints set each spare branch gate's enable to 1, as the
  test enable does, because the sign-off's timer reads a gate's enable
  alone and would otherwise stop the spare flops in shift.
- The metal-only change stage was run on release 2.0 only as a trial (R55
  at commit 69fd026, `runs/power.rst`, section 5), with two open stubs in
  the router's wiring check and no sign-off.
- The placement rebuffers (4.3 mW in rxbf) were left, because the repair put
  most of them back (`runs/power.rst`, section 3).
- The lane's cached words (384 flops), the arbiters' last-grant registers
  and the registers unit stay on the free clock, because the power goals
  were met without them.
- The floorplan check bounds the starting fill at 54.6%, 5% above the
  frozen 52%. As 5% more cell area than release 2.0 it would be 53.3%.
  Release 3.0 starts at 51.92%.
- rxbf's hold slack fell from +0.050 ns (R53) to +0.036 ns (R62), at the
  apodization table's A_MEN at fast, and to +0.030 ns in release 3.1 (R71).
- Continuous integration leaves rxbf8's mutants to its whole sign-off, to
  stay near its aim of 20 minutes. It took 17 min 50 s at 4409fba, but 29
  to 32 min at dd5d656 and a94d911 while a sign-off shared the machine. It
  was not timed alone at this release.

## 6. Documents

`doc/` holds the Arandal-RXBF Specification (the design, its units,
schedules, budgets, floorplan and clocking), the Arandal-RXBF Interface
(ports, line protocol, ring frames, registers and arithmetic), the
Arandal-RXBF Design Review and the Arandal-RXBF Integration Notes. `runs/`
holds the table of layout and sign-off runs in `runs/README.rst`, a record
of each run that decided something (the channel mask's in
`runs/channel_mask.rst`, release 3.2's in `runs/test_mode.rst`), and the
releases from 1.0 to 3.2 with their runs, tables and rebuild commands in
`runs/release_history.rst`. `eco/` holds the patches of release 3.1 and the
ECO stage's scripts, which `make signoff` runs at this release's commit,
and the metal-only patch stage, which runs only where `ECO_PATCH` names a
list.
