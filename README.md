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

<img src="runs/rxbf_placed.png" width="240" alt="placed rxbf: the macro column on the west, logic bands between the macro pairs">

## Status

**Signed off.** The whole sign-off run R22 ended `SIGNOFF PASS rxbf: 29
passed; not applicable: frozen, rebuilt, levels, faults, record`, and the
project's own layout checks passed on the same database. `signoff/pending`
lists no open item.

The figures below come from run R22 (RTL frozen at commit f1f901f, layout
flow at commit 7ae11a6, sign-off configuration at commit 900e6b8). They are
recorded in `runs/signoff.csv` and in the run record of R21 and R22 in
`runs/`. The clock tree, hold buffer, TopMetal2, scan and reset figures come
from the project's own checks on the same database.

| Target | Limit | Measured (R22) |
|---|---|---|
| Core clock, setup at slow with 5% OCV, 0.22 ns uncertainty | 7.35 ns, slack >= 0 | +0.866 ns (func), +6.589 ns (shift) |
| Hold at slow and fast, 50 ps uncertainty | slack >= 0 | +0.026 ns (fast) |
| Ring clock | 100 ns, asynchronous | met, crossings bounded and checked |
| Port budgets (samples 2.9, line start 3.7, beam 3.3, ring 45 ns) | met | met in func; shift at 40% of 40 ns |
| Clock insertion delay, every sink, slow corner | <= 3.0 ns | 1.999 ns (own check) |
| Clock skew, every sink incl. macro clock pins | <= 0.6 ns | 0.242 ns slow, 0.120 ns fast (own check) |
| Macros clocked early, slow corner | <= 0.2 ns | 0.018 to 0.130 ns (own check) |
| Clock slew at registers, typical | <= 150 ps | 77 ps |
| Throughput per lane | >= 4.25 MS/s | 4.257 MS/s (2,048 samples in 16,356 cycles, 4 lanes) |
| Outline: aspect, starting utilization | 1.4, 52% | 1.400, 52.0% (core 1,562.88 x 2,188.62 um) |
| Static IR drop per rail | <= 2% | 0.072% (worst rail, workload power 50.7 mW) |
| Hold buffers | <= 8% of cell area | 4.03% (own check) |
| Signal layers / grid layers | Metal1-5 / Metal5, TopMetal1 | as required; no TopMetal2 shape (own check) |
| Approved cell list | no other instance | all views from `make kit` (21 cells removed) |
| DRC (kit deck, main and extra rules) and LVS | clean | 0 markers, LVS clean |
| Scan: full scan with clock gating | 9 chains, shift at 25 MHz | 8 chains of 1,969-1,970 on clk, 1 of 252 on ring_clk; shift simulated on the final netlist |
| Testbench, coverage, mutants | pass, 90%, 26/30 and 14/20 | 11 runs pass; 99.7% lines, 99.5% branches; 26/30 and 18/20 |
| Equivalence, final netlist to RTL | proved | proved (64 of 50,287 points by 20,000 random cycles) |

The design is flat, so the sign-off command's timing is its flat timing.

## Size

At the first full synthesis the block came to 58,517 cells with eight lanes
and 46,198 with four (flat, approved cells, slow corner). Four lanes is the
legal value nearest the planned 32,000 cells, so LANES = 4 was chosen, and
the frozen RTL synthesizes to 45,600 cells. The count stays above the
estimate and is reported as it is; most of it is the per-channel delay and
apodization state (about 17,600 cells) and the four lanes (about 17,200).

## RTL freeze and outline

The RTL was frozen at commit f1f901f. Its 1,777,786 um2 of cells and macros
fill 52.0% of a core of 1,562.88 by 2,188.62 um (aspect 1.400), inside a die
of 1,583.04 by 2,211.30 um. Later RTL changes need a reason from a report, a
review or a failing test.

## Building

The project needs the `signoff` command (the project's sign-off, configured in
`signoff/rxbf.toml`), the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD and
KLayout, and the synthesis, place-and-route, simulation and equivalence tools
named in `tools/README.rst`, which also gives their versions and the step each
one runs. `build/` holds every result and is not part of the repository.

| Command | What it does |
|---|---|
| `make test` | The test command of continuous integration: kit check, bench with mutants and coverage, flow through placement, placed-design and floorplan checks, equivalence of the placed netlist, early sign-off |
| `make finish` | Synthesis and every layout stage to the final database and GDS |
| `make signoff` | Everything from a clean checkout to GDS, the whole sign-off run and the project's own checks |
| `make checks` | The project's own checks and their failing cases |
| `make handoff` | GDS, LEF abstract, timing models at each corner, final netlist, SPEF and constraints |

## Documents

The documents in `doc/` are the Arandal-RXBF Specification (the design, its
units, schedules, budgets, floorplan and clocking), the Arandal-RXBF
Interface (ports, line protocol, ring frames, registers and arithmetic), the
Arandal-RXBF Design Review and the Arandal-RXBF Integration Notes. `runs/`
holds the table of layout and sign-off runs and a record of each run that
decided something.

## Open items

No sign-off check is open. These points are known and written down:

- The cell count (45,600 at LANES = 4) is above the planned 32,000, as
  explained under Size.
- The mutant score is exactly at its bar over all modules (26 of 30). The four
  survivors (the apodization fetch request, the arbiter's round-robin mask, the
  core reset synchronizer's first stage and the lane's kill at line start) have
  no effect at the ports for a valid program, as far as the testbench can
  show.
- The RTL's immediate assertions in the delay generator and the lane fire
  from a random start state before the synchronous reset has reached them.
  Sign-off's runs start the RTL from zeros and netlists carry no assertions,
  so nothing fails, but a random-start RTL simulation reports them.
- The clock-tree check reads the flow's nominal extraction at every corner,
  not a minimum and maximum RC set.
- The SRAM's fast view is characterised at -55 C and serves the -40 C corner,
  since the kit ships no other.
- The DRC ran without density rules and treats the SRAMs as the kit's black
  boxes.
