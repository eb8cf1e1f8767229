# mcd: monotone-chain decomposer

`mcd` is the monotone-chain decomposer of one render channel of a mask-inspection renderer.
It takes polygons on a 128-bit vertex stream, cuts each one into x-monotone chains, sorts
the chain heads with a merge sorter, sweeps them in x order with a 32-entry active-chain
table, and sends every closed trapezoid to the rasterizer as one 256-bit beat. It is one
flat hard block on ASAP7 with a core clock of 1 GHz or 850 MHz, an AHB-Lite register bank on
a 425 MHz fabric clock, and eight `fakeram_256x64` macros (four for the chain store, four for
the sort buffer).

Release 3.0 is the compact derivative of the 1 GHz grade: release 2.0's netlist, function,
constraints and pin order on a die of 170.64 x 151.20 um, 85% of release 2.0's area, signed
off at 1 GHz (`signoff/mcd_compact.toml`). `make release-compact` from a clean checkout of
a9b25d1 (run 19r) gave SIGNOFF PASS with the release bars (29 checks) and wrote
`mcd-3.0-a9b25d1d31ac`.

Release 2.0 is the 1 GHz speed grade on release 1.0's outline, signed off at 1 GHz
(`signoff/mcd_1g.toml`) and at 850 MHz (`signoff/mcd.toml`). Its abstract equals release
1.0's byte for byte. `make release` at 97211f1 (run 17r) gave SIGNOFF PASS with the release
bars at both grades. `make signoff` and `make release` at the head still build it, since no
input of its layout stages has changed.

## Releases

Each release is rebuilt from a clean checkout of its own commit with its own commands.

| Release | Commit | Commands | Verdicts | Runs | Last rebuild |
| --- | --- | --- | --- | --- | --- |
| 1.0 | 12fb5d7 | `make signoff`, `make release` | SIGNOFF PASS (850 MHz) | 10, 10r, 11, 11r | run 12, SIGNOFF PASS, the same layout as run 10 |
| 1.1 | 2542473 | `make signoff-eco1`, `make release-eco1` | SIGNOFF PASS (850 MHz) | 13, 13r | run 13r, SIGNOFF PASS with the release bars |
| 2.0 | 97211f1 | `make signoff`, `make release` | SIGNOFF PASS at 1 GHz and 850 MHz, with the release bars | 17, 17r | run 17r, SIGNOFF PASS at both grades |
| 3.0 | a9b25d1 | `make signoff-compact`, `make release-compact` | SIGNOFF PASS at 1 GHz, with the release bars | 19, 19r | run 19r, SIGNOFF PASS, the same DEF as run 19 |

![Layout of mcd release 3.0, the compact derivative: standard cells coloured by unit, the eight SRAMs along the south edge with their names, and the port groups on each edge](runs/layout_compact.png)

## Targets and results

Release 3.0's figures come from its sign-off run 19 (`make signoff-compact`) and release
2.0's from runs 17 and 17r, which give the same figures. Each column is held to its own
outline and starting utilization. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV, and hold also at the fast corner, on parasitics extracted by the sign-off command.

| Target | Specification | 3.0 at 1 GHz | 2.0 at 1 GHz | 2.0 at 850 MHz |
| --- | --- | --- | --- | --- |
| Core clock setup | slack of 0 or more | +79.0 ps, TNS 0 | +71.1 ps, TNS 0 | +247.6 ps, TNS 0 |
| Fabric clock, 425 MHz, setup | slack of 0 or more | +416.8 ps | +449.3 ps | +449.3 ps |
| Scan shift, 100 MHz, setup | slack of 0 or more | +5,243.9 ps; crossings +712.7 ps | +5,276.4 ps; crossings +743.0 ps | +5,276.4 ps; crossings +919.0 ps |
| Crossing and reset bounds, functional | slack of 0 or more | +212.7 ps | +243.0 ps | +331.0 ps |
| Hold, every mode and corner | slack of 0 or more | +12.5 ps (`clk_core`, FF, both modes) | +8.6 ps (`clk_core`, FF, scan shift) | +8.6 ps (the same path) |
| Core clock insertion delay | 350 ps or less | 269.1 ps (`make compact-clock-check`) | 281.5 ps (`make clock-check`) | the same layout |
| SLVT cells | 32% or less | 9.8% | 9.6% | the same layout |
| Starting utilization | 54% for 2.0; 63.0% to 64.0% for 3.0 | 63.3% | 53.5% | the same layout |
| Outline | 2.0: the RTL freeze's die; 3.0: at most 25,825 um2, aspect 1 to 1.5 | 170.64 x 151.20 um, 25,800.8 um2, aspect 1.129 | 190.08 x 159.84 um, 30,382.4 um2 | the same layout |
| Pins | release 1.0's; for 3.0 their edges, layers, shapes and order | `make compact-abstract-check-compact` passes | `mcd.lef` equal to release 1.0's (`make abstract-check`) | the same layout |
| Static IR drop | 2% per rail | 1.70% `VDD`, 1.42% `VSS` (estimate) | 1.82% (estimate) | 1.55% (estimate) |
| Closing event to trapezoid | 6 cycles at most | 5 cycles | 5 cycles | 5 cycles |
| Throughput on the reference workload | 4.0 cycles per vertex at most | 3.438 | 3.438 | 3.438 |
| Size | first estimate about 50,000 cells | 62,307 after synthesis; 72,579 placed | 62,307; 72,861 | the same layout |
| Router violations, DRC, LVS | none | 0, 0 judged markers, pass | 0, 0 judged markers, pass | the same layout |
| Power on the workload (TT) | | 63.8 mW (estimate) | 64.2 mW (estimate) | 54.8 mW (estimate) |
| Testbench coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.8% and 99.1%; 29 of 30 and 18 of 20 | 99.8% and 99.1%; 29 of 30 and 19 of 20 | the same |

At 1 GHz the SRAMs take 50.8 mW of the power in both releases (8 times the assumed 3.53 mW and
what the timer gives their view), and leakage is about 1.17 mW, of which 1.03 mW is the SRAM
views' (estimates).

### Timing by clock

Worst slack of each clock in the functional mode at SS, TT and FF, in ps, from the sign-off
reports of run 19 (release 3.0) and run 17 (release 2.0), by `make compact-clock-slack` and
`make clock-slack`.

| Clock | Release, grade | SS setup | SS hold | TT setup | TT hold | FF setup | FF hold |
| --- | --- | --- | --- | --- | --- | --- | --- |
| `clk_core` | 3.0, 1 GHz | +79.0 | +32.9 | +216.4 | +21.4 | +264.5 | +12.5 |
| `clk_fabric` | 3.0 | +416.8 | +50.9 | +642.1 | +29.0 | +764.4 | +15.9 |
| crossings and reset bounds | 3.0 | +212.7 | | +303.5 | | +355.0 | |
| `clk_core` | 2.0, 1 GHz | +71.1 | +32.7 | +192.5 | +22.1 | +244.5 | +11.4 |
| `clk_core` | 2.0, 850 MHz | +247.6 | +32.7 | +369.0 | +22.1 | +421.0 | +11.4 |
| `clk_fabric` | 2.0, both | +449.3 | +51.0 | +674.2 | +30.7 | +796.2 | +16.0 |
| crossings and reset bounds | 2.0, 1 GHz | +243.0 | | +327.6 | | +372.6 | |
| crossings and reset bounds | 2.0, 850 MHz | +331.0 | | +415.6 | | +460.6 | |

In scan shift the smallest hold slack is +12.5 ps on release 3.0 and +8.6 ps on release 2.0
(`clk_core`, FF), since the grades share every hold constraint.

## Release 3.0

The compact derivative is built in `build/flow-compact` from the 1 GHz synthesis that release
2.0 uses, on a core of 166.32 x 146.88 um, the largest under the specification's cap on the
die. The SRAM clusters keep release 2.0's order along the south edge. Their channels
(18.38 um) and the gap between them (19.946 um) are set so that the core grid's M5 straps,
which the SRAM halos cut, reach the rows between the SRAMs. With release 2.0's 20 um the first
attempt met timing but its static drop on `VDD` was 2.06% (run record Compact derivative).
The placement density target is 0.66 for the denser rows. The pins keep release 1.0's edges,
layers, shapes and order, mapped onto the smaller edges within spans that the floorplan and
abstract checks hold (`flow/pins_compact.tsv`, written by `make pin-table-compact`). The
supply pins are the compact grid's 16 `VDD` and 16 `VSS` M9 straps. What changes for the
integrator is in the integration notes (section Release 3.0).

Sign-off and the hand-off views of release 3.0 take `constraints/func_1g_compact.sdc`, which is
the 1 GHz file with the budgets of the fabric chain's two scan ports restated at exactly half
the fabric period. The shared body truncates them to 1176 ps, 0.45 ps short of the
specification's half, and run 19 failed its `sdc` check on `scan_in[7]` for that alone. The
1 GHz files stay as they are, because they are inputs of release 2.0's layout stages; release
2.0's run passed the same line because its reference register arrived later than the mean.

`make release-compact` (run 19r) ran in a clean checkout of a9b25d1 beside the project's lock,
rebuilt synthesis and the compact layout (the same DEF as run 19), ran every own check and gave
SIGNOFF PASS with the release bars for `mcd_compact` (29 checks, `lock` and `record`
among them). It wrote `mcd-3.0-a9b25d1d31ac` with the GDS, LEF, three Liberty views, netlist,
SPEF, the clock balance table, six hand-off constraint files, the sign-off report, their
checksums and a `RELEASE` file naming version 3.0, the outline, the commit and the verdict.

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

Closed in this work (release 3.0):

- The plan of the compact derivative: the outline from the measured cells under the cap, the
  SRAM places, channels and gap from the data flow and the power grid, the placement density
  for the denser rows, the pin spans, the supply straps with the drop, the clock root and the
  scan chains (specification, section Compact outline). Its two reviews are rows D1 to D11 of
  the design review, each with its test or run.
- Closure on the third floorplan attempt: +79.0 ps of setup at 1 GHz, +12.5 ps of hold, an
  insertion delay of 269.1 ps, a drop of 1.70%, 9.8% SLVT and 63.3% at the floorplan on one
  layout (run record Compact derivative).
- The compact checks: `make compact-abstract-check-compact` (signal pins against release 1.0
  by order and span, supply straps against the compact grid, the die under the cap), the
  floorplan check with the pin spans and the die area, and the utilization window, each shown
  failing on a wrong input.
- `make signoff-compact` and `make release-compact`, and CI's compact sequence from the
  shared synthesis. `make check` from a clean clone with an empty HOME took 1,044 s on an
  otherwise idle machine, with all 17 targets passing (at a9b25d1; the compact sequence
  took 1,014 s of it, its early sign-off 854 s).
- The hand-off views of release 3.0 with their read-back, the extraction comparison and the
  DRC windows of both layouts (integration notes, section Release 3.0).

Open or not verified:

- Run 19 (`make signoff-compact` from a clean checkout of cb83622) failed only the `sdc` check,
  on the truncated budget of `scan_in[7]`. The fix is the derivative's own functional file
  (see Release 3.0). `make signoff-compact` was not run again after the fix. The release run
  19r at a9b25d1 is a full sign-off of the same layout with the release bars, and passed.
- The 1 GHz and 850 MHz files keep the truncated half-period budgets: 1176 ps for the fabric
  scan ports at both grades and 588 ps for the core scan ports at 850 MHz (half of 1176.5 ps
  is 588.25 ps). Release 2.0's runs passed them because the reference register arrived later
  than the mean at every corner. Changing the files would change inputs of release 2.0's
  layout.
- Three mutants survive on the compact run: the two run bounds of the merge sorter, as on
  release 2.0, and the chain store's `read_pending` stuck at 1, which loads the read register
  on every cycle. Run 17 set that one aside by the sign-off's rule for a RAM's idle pins, and
  run 19 did not. No test was added for it, since the testbench is locked.
- Global routing of the final layout left two gcell edges one track over the router's reserve,
  each in the column of a core M5 strap. None was short of its full tracks, and detailed
  routing ended with no violation.
- The ECO stage found nothing to repair on the compact layout, and `make eco-test` has run on
  release 2.0's layout only.
- SRAM timing and power rest on the single typical view and the assumed 3.53 mW for each SRAM,
  so SRAM slack, power and IR drop are estimates. The die's share of the 2% drop (0.30% left
  above the compact block's 1.70%) is not allocated.
- DRC was drawn on part of each die only (integration notes, section Release 3.0).
- Release 2.0's open items stand. Its `make signoff` (run 17) failed only on gate-level
  time-outs and was not run again at the release commit 97211f1, whose release run passed.
  Nine draws of the DRC deck have now covered 213 of its 320 windows, and 23 standard-cell
  windows inside its die were never drawn (integration notes, section Release 2.0). The
  core-reset bound with a wrap is not tested, and no die-level design has used the views.

## Using the repository

| Command | What it does |
| --- | --- |
| `make check` | The test command: model self-tests, case traces, the testbench with coverage and mutants at both core periods, the macro-set test, the flow through placement with its checks under both grades' constraints, equivalence of the placed netlist with the RTL, the scan and reset simulations, the early sign-off of both configurations, and the ECO stage on planted misses, and the compact placement with its checks and early sign-off, as six sequences side by side at pinned thread counts (`tests/run_checks.sh`). CI runs it through `.ci/run`. |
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
| `make signoff-compact` | The compact derivative: its layout from the shared synthesis in `build/flow-compact`, its views and own checks (`make layout-checks-compact`), the full sign-off with `signoff/mcd_compact.toml` and `--record` (`build/signoff-compact`), its worst setup groups and each clock's slack. |
| `make release-compact` | The same with the release bars, then the views, the report and their checksums under `build/release/mcd-3.0-<commit>/`. |
| `make compact-TARGET` | Any flow target on the compact layout, for example `make compact-global-route` or `make compact-drc-draws`. |
| `make pin-table-compact` | Writes the compact pin table and its spans from release 1.0's table (`make pin-table-compact-test` shows it refusing a clock pin outside its window). |
| `make compact-abstract-check-compact` | Holds the compact abstract to release 1.0's signal pins, the spans and the compact grid (`make compact-abstract-check-compact-test` shows it failing on damaged copies). |
| `make drc-draws` | After `make signoff`: ten more draws of the sign-off's DRC windows on the final layout (`--seed` 2 to 11) with the 1 GHz configuration, and the windows that these draws and the 1 GHz run covered (`make drc-windows`). |

The project needs the machine's `signoff` command, which is the sign-off of this block and
is configured in `signoff/mcd.toml` (850 MHz), `signoff/mcd_1g.toml` (the 1 GHz grade) and
`signoff/mcd_compact.toml` (the compact derivative) with the specification's limits in
`signoff/mcd.limits.toml`, `signoff/mcd_1g.limits.toml` and `signoff/mcd_compact.limits.toml`.
The first two read the one layout under `build/flow/`, and the third the compact layout under
`build/flow-compact/`. The synthesis, layout, simulation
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
- Integration notes: releases 3.0, 2.0 and 1.1, views, parasitics, placement, supplies, clocks,
  clock balancing, resets, test and the hand-off checklist at the die level.

The documents in `doc/` describe the head. The integration notes describe the shipped
releases.

`runs/` holds the table of runs (`runs.csv`), a record of each run that decided something,
the sign-off figures (`signoff.csv`), the layout picture and the picture of the ECO region.
