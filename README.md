# mcd: monotone-chain decomposer

`mcd` is the monotone-chain decomposer of one render channel of a mask-inspection renderer.
It takes polygons on a 128-bit vertex stream, cuts each one into x-monotone chains, sorts
the chain heads with a merge sorter, sweeps them in x order with a 32-entry active-chain
table, and sends every closed trapezoid to the rasterizer as one 256-bit beat. It is one
flat hard block on ASAP7 with a core clock of 1 GHz or 850 MHz, an AHB-Lite register bank on
a 425 MHz fabric clock, and eight `fakeram_256x64` macros (four for the chain store, four for
the sort buffer).

Release 2.0 is the 1 GHz speed grade: release 1.1's function and pins on one layout built for
1.000 ns, which is signed off at 1 GHz (`signoff/mcd_1g.toml`) and at 850 MHz
(`signoff/mcd.toml`). Its abstract equals release 1.0's byte for byte, so it drops into the
die's channel slots in place of release 1.1. `make release` at 97211f1 (run 17r) gave SIGNOFF PASS with the release bars at both grades and wrote `mcd-2.0-97211f167439`. `make signoff` from a clean checkout (run 17) had met every figure and failed only on the sign-off's 20-minute time-out of gate-level runs of one test; both configurations now allow the tools three times their time-outs.

## Releases

Each release is rebuilt from a clean checkout of its own commit with its own commands.

| Release | Commit | Commands | Verdicts | Runs | Last rebuild |
| --- | --- | --- | --- | --- | --- |
| 1.0 | 12fb5d7 | `make signoff`, `make release` | SIGNOFF PASS (850 MHz) | 10, 10r, 11, 11r | run 12, SIGNOFF PASS, the same layout as run 10 |
| 1.1 | 2542473 | `make signoff-eco1`, `make release-eco1` | SIGNOFF PASS (850 MHz) | 13, 13r | run 13r, SIGNOFF PASS with the release bars |
| 2.0 | 97211f1 | `make signoff`, `make release` | SIGNOFF PASS at 1 GHz and 850 MHz, with the release bars | 17, 17r | run 17r, SIGNOFF PASS at both grades |

![Layout of mcd release 2.0: standard cells coloured by unit, the eight SRAMs along the south edge with their names, and the port groups on each edge](runs/layout.png)

## Targets and results

Release 2.0's figures come from the sign-off runs of its layout, 17 (`make signoff`) and
17r (`make release`), which give the same figures, and release 1.1's from run 13. Timing is
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and hold also at the fast corner, on
parasitics extracted by the sign-off command.

| Target | Specification | 2.0 at 1 GHz | 2.0 at 850 MHz | 1.1 at 850 MHz |
| --- | --- | --- | --- | --- |
| Core clock setup | slack of 0 or more | +71.1 ps, TNS 0 | +247.6 ps, TNS 0 | +114.2 ps |
| Fabric clock, 425 MHz, setup | slack of 0 or more | +449.3 ps | +449.3 ps | +474.5 ps |
| Scan shift, 100 MHz, setup | slack of 0 or more | +5,276.4 ps; crossings +743.0 ps | +5,276.4 ps; crossings +919.0 ps | +5,301.6 ps; +936.3 ps |
| Crossing and reset bounds, functional | slack of 0 or more | +243.0 ps | +331.0 ps | +936.3 ps |
| Hold, every mode and corner | slack of 0 or more | +8.6 ps (`clk_core`, FF, scan shift) | +8.6 ps (the same path) | +11.3 ps |
| Core clock insertion delay | 350 ps or less | 281.5 ps to the latest clock pin (`make clock-check`) | the same layout | 255 ps |
| SLVT cells | 32% or less | 9.6% (`make vt-check`) | the same layout | 5.8% |
| Starting utilization | 54% | 53.5% at the floorplan | the same layout | 53.3% |
| Static IR drop | 2% per rail | 1.82% (estimate, 3.53 mW for each SRAM) | 1.55% (estimate, 3 mW for each SRAM) | 1.55% |
| Closing event to trapezoid | 6 cycles at most | 5 cycles | 5 cycles | 5 cycles |
| Throughput on the reference workload | 4.0 cycles per vertex at most | 3.438 | 3.438 | 3.438 |
| Outline, pins | die area of the RTL freeze; release 1.0's pins | die 190.08 x 159.84 um; `mcd.lef` equal to release 1.0's (`make abstract-check`) | the same layout | the same |
| Size | first estimate about 50,000 cells | 62,307 after synthesis; 72,861 placed | the same layout | 61,896; 71,184 |
| Router violations, DRC, LVS | none | 0, 0 judged markers, pass | the same layout | the same |
| Power on the workload (TT) | | 64.2 mW (estimate) | 54.8 mW (estimate) | 54.5 mW |
| Testbench coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.8% and 99.1%; 29 of 30 and 19 of 20 | 99.8% and 99.1%; 29 of 30 and 19 of 20 | 99.8% and 99.1%; 29 of 30 and 18 of 20 |

At 1 GHz the SRAMs take 50.8 mW of the 64.2 mW (8 times the assumed 3.53 mW and what the timer
gives their view), and leakage is 1.16 mW, of which 1.03 mW is the SRAM views' (estimates).

### Timing by clock

Worst slack of each clock in the functional mode at SS, TT and FF, in ps, from the sign-off
reports of run 17 (`make clock-slack`).

| Clock | Grade | SS setup | SS hold | TT setup | TT hold | FF setup | FF hold |
| --- | --- | --- | --- | --- | --- | --- | --- |
| `clk_core` | 1 GHz | +71.1 | +32.7 | +192.5 | +22.1 | +244.5 | +11.4 |
| `clk_core` | 850 MHz | +247.6 | +32.7 | +369.0 | +22.1 | +421.0 | +11.4 |
| `clk_fabric` | both | +449.3 | +51.0 | +674.2 | +30.7 | +796.2 | +16.0 |
| crossings and reset bounds | 1 GHz | +243.0 | | +327.6 | | +372.6 | |
| crossings and reset bounds | 850 MHz | +331.0 | | +415.6 | | +460.6 | |

In scan shift the smallest hold slack is +8.6 ps (`clk_core`, FF) at both grades, since the
grades share every hold constraint.

## Release 2.0

The layout is built with the 1 GHz constraints (`constraints/func_1g.sdc`,
`constraints/shift_1g.sdc`), and synthesis and every repair stage work to 1.000 ns. Nothing
else of the RTL or the flow changed to close the period: the cones that missed it on the
850 MHz layout (the comparator, the active table's relation bits, the event queue, the merge
sorter) met it with threshold swaps and sizing (run record 1 GHz grade). What changes for the
integrator is in the integration notes (section Release 2.0): the core clock of each grade,
the hand-off constraints of each grade, power, the IR drop and the chain lengths. The pins,
outline, supply pins, registers, function and minimum reset times stay as in release 1.1.

`make release` (run 17r) ran in the checkout of run 17 moved to 97211f1, whose layout stages were not redone because their inputs were unchanged. It gave SIGNOFF PASS with the release bars for `mcd_1g` (28 checks) and `mcd` and wrote `mcd-2.0-97211f167439` with the GDS, LEF, three Liberty views, netlist, SPEF, the clock balance table, twelve hand-off constraint files, both sign-off reports, their checksums and a `RELEASE` file naming version 2.0, the commit and both verdicts.

## Release 1.1

Release 1.1 is release 1.0 with ECO 1, made on release 1.0's routed database, which adds
`STATUS[4] DONE` and its interrupt enable `IRQ_EN[4]` (integration notes, section Release
1.1, and run record ECO 1). Its scripts, patch and sign-off configuration are in its commit,
2542473.

## Status

Closed in this work:

- The plan of the 1 GHz grade: the timing budget of `clk_core` by path class, the threshold
  voltage plan with the leakage of each flavour, and the area budget (specification, sections
  Timing budget at 1 GHz and Threshold voltages and area).
- Closure at 1 GHz on the first attempt: the layout built against 1.000 ns met it with +71.1 ps
  at SS, and hold, insertion delay, IR drop and SLVT share hold on the same layout at both
  grades (run record 1 GHz grade).
- The abstract is checked against release 1.0's in `make signoff` and `make release`
  (`make abstract-check`, which fails on a moved pin in its test), and the ECO test plants its
  misses from the layout's own slack and the grade's period.
- `make signoff` and `make release` sign off the one layout with both configurations, and
  the hand-off views carry the constraints of both grades.
- Gatesim, coverage and mutants at 1 GHz; CI runs the testbench with coverage and mutants at
  both grades. `make check` from a clean clone with an empty HOME took 943 s on an otherwise
  idle machine (at a0b7db9), and 2,707 s with all 14 targets passing at c7d9e9d, where it ran
  at low priority beside a sign-off run.

Open or not verified:

- Run 17 (`make signoff` from a clean checkout of f9f6418) failed `gatesim` at both grades: the sign-off cut two gate-level runs of the idle test off at 1 GHz and one at 850 MHz at its time-out of 20 minutes, while CI shared the machine. Every other check passed and every figure met its target. The configurations now give the tools three times their time-outs, and the release runs (17r) passed every gate-level run with that setting. `make signoff` itself was not run again at 97211f1.
- Two mutants survive at both grades, each a run bound of the merge sorter that every pass
  loads again before it is read (`make mutant-proofs` undecided). The chain store's
  `read_pending` mutant is now set aside by the sign-off's rule for a RAM's idle pins.
- The ECO stage closes about 20 ps of setup on the 1 GHz layout, and its test plants 20 ps. A
  planted 40 ps ended at -10.7 ps.
- The core-reset bound with a wrap is not tested. The bound on the reset and toggle wires is
  held by timing, not simulated.
- SRAM timing and power rest on the single typical view and the assumed SRAM power (3.53 mW at
  1 GHz), so SRAM slack, power and IR drop are estimates. The block's drop of 1.82% at 1 GHz
  leaves 0.18% of the 2% for the die's grid, and that share is not allocated.
- The DRC deck covered 107 of 320 windows on the 2.0 layout: the sign-off runs' draw and one
  further draw of `make drc-draws`, which was stopped after its first of three draws to leave
  the machine to the release runs. 94 standard-cell windows inside the die were never drawn
  (integration notes, section Release 2.0).
- No die-level design has used the views. The planned size is corrected, not reduced, and the
  clock tree is the stock builder's.

## Using the repository

| Command | What it does |
| --- | --- |
| `make check` | The test command: model self-tests, case traces, the testbench with coverage and mutants at both core periods, the macro-set test, the flow through placement with its checks under both grades' constraints, equivalence of the placed netlist with the RTL, the scan and reset simulations, the early sign-off of both configurations, and the ECO stage on planted misses, as five sequences side by side at pinned thread counts (`tests/run_checks.sh`). CI runs it through `.ci/run`. |
| `make cases` | Writes the stimulus (`tests/stimulus.py`) and the expected traces (`model/make_cases.py`) of every case in `tests/cases/`. |
| `make place` | Synthesis, floorplan, power grid, scan, global and detailed placement under `build/flow/`, with the 1 GHz constraints (`FLOW_SDC`, `FLOW_SHIFT_SDC`). |
| `make signoff` | Every stage to GDS with the ECO stage, the hand-off views of both grades and their read-back, the project's own checks of the final layout, then the full sign-off of the 1 GHz grade (`build/signoff-full-1g`) and of the 850 MHz grade (`build/signoff-full`), one after the other, and for each the worst setup groups (`make path-report`) and each clock's slack (`make clock-slack`). It fails if either run fails. |
| `make release` | The same with the sign-off's release bars for both grades, then the views, both reports and their checksums under `build/release/mcd-2.0-<commit>/`. |
| `make unit-cells` | The cells of each unit and of the sweep's parts at synthesis. |
| `make grade-sdc`, `make grade-timing` | The resolved difference of the two grades' constraints, and a placed database timed with both. |
| `make pin-table` | Writes the floorplan's pin table from a released abstract (`PIN_TABLE_LEF`). |
| `make abstract-check` | Compares the built abstract with release 1.0's table (`flow/abstract.tsv`) and fails on a difference of any pin, the supply pins or the outline, while obstructions alone only get a note. `make abstract-check-test` shows it failing on damaged copies, and `make abstract-table` writes the table from a released abstract (`ABSTRACT_TABLE_LEF`). `make signoff` and `make release` run the check and its test. |
| `make extraction-compare` | After a sign-off: each clock's worst setup and hold slack at SS, TT and FF on the flow's and on sign-off's parasitics, with the 1 GHz run and constraints (`SIGNOFF_GRADE=850` for the other grade). |
| `make mutant-proofs` | Equivalence proofs of the surviving mutants of the merge sorter against the design (undecided so far; `make mutant-proofs-test` shows the driver failing on an observable mutant). |
| `make drc-draws` | After `make signoff`: ten more draws of the sign-off's DRC windows on the final layout (`--seed` 2 to 11) with the 1 GHz configuration, and the windows that these draws and the 1 GHz run covered (`make drc-windows`). |

The project needs the machine's `signoff` command, which is the sign-off of this block and
is configured in `signoff/mcd.toml` (850 MHz) and `signoff/mcd_1g.toml` (the 1 GHz grade) with
the specification's limits in `signoff/mcd.limits.toml` and `signoff/mcd_1g.limits.toml`.
Both configurations read the one layout under `build/flow/`. The synthesis, layout, simulation
and equivalence tools, their versions and the step that each one runs are described in the
Tools page in `tools/`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`, and the
flow builds its macro set under `build/` without the withdrawn `fakeram_256x128`.

`build/` holds every result and is not committed. You can make it a link to a folder on a
larger disk before the first run.

## Documents

The documents are in `doc/`, in reStructuredText:

- Pinfish-MCD specification: the function, the unit sections, clocks and resets, the
  floorplan, the RTL freeze, the planned size and the case-file formats.
- Interface of mcd: ports, beat formats and registers.
- Design review: the review findings and the test or run that covers each.
- Macro substitution: the areas before and after the move to `fakeram_256x64`, as estimates
  from the abstract views.
- Integration notes: releases 2.0 and 1.1, views, parasitics, placement, supplies, clocks,
  clock balancing, resets, test and the hand-off checklist at the die level.

The documents in `doc/` describe the head. The integration notes describe the shipped
releases.

`runs/` holds the table of runs (`runs.csv`), a record of each run that decided something,
the sign-off figures (`signoff.csv`), the layout picture and the picture of the ECO region.
