# mcd: monotone-chain decomposer

`mcd` is the monotone-chain decomposer of one render channel of a mask-inspection renderer.
It takes polygons on a 128-bit vertex stream, cuts each one into x-monotone chains, sorts
the chain heads with a merge sorter, sweeps them in x order with a 32-entry active-chain
table, and sends every closed trapezoid to the rasterizer as one 256-bit beat. It is one
flat hard block on ASAP7 with a core clock of 1 GHz or 850 MHz, an AHB-Lite register bank on
a 425 MHz fabric clock, and eight `fakeram_256x64` macros.

Release 3.1 is the compact derivative at 1 GHz, with a pool of 533 spare cells in its base
layers for later fixes in metal alone. Release 2.1 is the full-size layout, signed off at 1 GHz
and at 850 MHz. Both carry the exact port budgets in their hand-off constraints. The
integration notes give each release, the erratum to releases 2.0 and 3.0, and the die's share
of the drop.

Every release carries two faults at the ports: a `FLUSH` lost for a polygon that waits for
admission, and `PENDING` a fabric cycle late at the start of a core reset (integration notes,
section Erratum to releases 1.0 to 3.1). The head repairs both. Its compact layout is signed
off (run 23, `make signoff-compact` at 757d062) and is not a release.

![Layout of the head's compact derivative with spare cells (run 23): standard cells coloured by unit, the spare groups marked, the eight SRAMs along the south edge](runs/layout_compact.png)

## Releases

Each release is rebuilt from a clean checkout of its own commit with its own commands.

| Release | Commit | Commands | Verdicts | Runs | Last rebuild | Faults at the ports |
| --- | --- | --- | --- | --- | --- | --- |
| 1.0 | 12fb5d7 | `make signoff`, `make release` | SIGNOFF PASS (850 MHz) | 10, 10r, 11, 11r | run 12, SIGNOFF PASS, the same layout as run 10 | lost `FLUSH`, late `PENDING` |
| 1.1 | 2542473 | `make signoff-eco1`, `make release-eco1` | SIGNOFF PASS (850 MHz) | 13, 13r | run 13r, SIGNOFF PASS with the release bars | lost `FLUSH`, late `PENDING` |
| 2.0 | 97211f1 | `make signoff`, `make release` | SIGNOFF PASS at 1 GHz and 850 MHz, with the release bars | 17, 17r | run 17r, SIGNOFF PASS at both grades | lost `FLUSH`, late `PENDING` |
| 3.0 | a9b25d1 | `make signoff-compact`, `make release-compact` | SIGNOFF PASS at 1 GHz, with the release bars | 19, 19r | run 19r, SIGNOFF PASS, the same DEF as run 19 | lost `FLUSH`, late `PENDING` |
| 2.1 | fe0c159 | `make release` | SIGNOFF PASS at 1 GHz and 850 MHz, with the release bars | 20r | run 20r, the same DEF as release 2.0 | lost `FLUSH`, late `PENDING` |
| 3.1 | 45bb6aa | `make signoff-compact`, `make release-compact` | SIGNOFF PASS at 1 GHz, with the release bars | 22, 22r | run 22r, SIGNOFF PASS, the same DEF as run 22 | lost `FLUSH`, late `PENDING` |

Releases 2.1 and 3.1 replace releases 2.0 and 3.0, whose constraints understate the scan
ports' budgets (integration notes, section Erratum to releases 2.0 and 3.0).

## Targets and results

The head's figures come from its sign-off run 23 (`make signoff-compact` at 757d062, the
compact layout of the repaired RTL, not released), release 3.1's from its release run 22r and
release 2.1's from its release run 20r (release 2.0's layout). Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and
hold also at the fast corner, on parasitics extracted by the sign-off command.

| Target | Specification | Head at 1 GHz (run 23) | 3.1 at 1 GHz | 2.1 at 1 GHz | 2.1 at 850 MHz |
| --- | --- | --- | --- | --- | --- |
| Core clock setup | slack of 0 or more | +76.8 ps | +40.5 ps | +71.1 ps | +247.6 ps |
| Hold, every mode and corner | slack of 0 or more | +11.5 ps | +12.3 ps | +8.6 ps | +8.6 ps |
| Scan port budgets | half the chain's clock period | 1,176.47 ps and 500 ps | 1,176.47 ps and 500 ps | 1,176.47 ps and 500 ps | 1,176.47 ps and 588.25 ps |
| Core clock insertion delay | 350 ps or less | 253.6 ps | 266.6 ps | 281.5 ps | the same layout |
| SLVT cells | 32% or less | 9.2% | 9.8% | 9.6% | the same layout |
| Starting utilization | 63.0% to 64.0% for the compact outline, 54% for 2.x | 63.3% (67.7% final) | 63.3% (67.8% final) | 53.5% | the same layout |
| Outline | 3.x: at most 25,825 um2; 2.x: the RTL freeze's die | 170.64 x 151.20 um, 25,800.8 um2 | 170.64 x 151.20 um, 25,800.8 um2 | 190.08 x 159.84 um, 30,382.4 um2 | the same layout |
| Static IR drop (estimate) | 2% per rail | 1.50% `VDD`, 1.42% `VSS` | 1.60% `VDD`, 1.42% `VSS` | 1.68% `VDD`, 1.82% `VSS` | 1.43% `VDD`, 1.55% `VSS` |
| Spare cells | twice ECO 1 by class, about 1% of cell area, a group within 20 um | 533 in 41 groups, 62.2 um2 (0.58%), farthest cell 17.0 um | 533 in 41 groups, 62.2 um2 (0.58%), farthest cell 17.0 um | none | none |
| Closing event to trapezoid | 6 cycles at most | 5 | 5 | 5 | 5 |
| Throughput on the reference workload | 4.0 cycles per vertex at most | 3.438 | 3.438 | 3.438 | 3.438 |
| Router violations, DRC, LVS | none | 0, 0 judged markers in the sign-off's draw, pass | 0, 0 judged markers in 23 draws, pass | 0, 0 judged markers in 20 draws, pass | the same layout |
| Power on the workload (TT, estimate) | | 64.0 mW | 63.8 mW | 64.2 mW | 54.8 mW |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.8% and 99.3%; 29 of 30 and 19 of 20 | 99.8% and 99.1%; 29 of 30 and 18 of 20 | the same (run 20r) | the same |

## Open

- The compact layout lost 38 ps of setup slack against release 3.0: 24 ps in the clock
  tree's clustering of the comparator over the placement with spares, and 14 ps in one
  repair choice at global route (run record Release 3.1). It meets the target by 40 ps and
  was kept.
- `make signoff` was not run for release 2.1. Its release run 20r is a full sign-off of both
  grades with the release bars, on a layout equal to release 2.0's, whose recorded figures
  it matched. At the head, the full-size layout of the repaired RTL has not been built, so
  `make signoff` and `make release` are not signed off there. The repair was laid out once,
  on the compact derivative (run 23).
- Two `FLUSH` commands whose marks fall on different waiting polygons are not tested at the
  ports. No DRC draws beyond the sign-off's own were made on run 23's layout.
- At the head two mutants survive, the merge sorter's two run bounds (16 and 103), and the
  sign-off proved mutant 106 (the chain store's `read_pending` stuck at 1) equivalent. In
  releases 3.1 and 2.1 all three survive. `make mutant-invariant-proofs`, which runs outside
  CI, proves the three unobservable at the ports, and the equivalence tool gave no answer on
  any of them. The sign-off counts 16 and 103 as survivors.
- DRC has not been drawn on every standard-cell window: after 23 draws on release 3.1, two
  windows inside the die and three on its edge, and after 20 draws on release 2.1, eleven
  inside and sixteen on the edge (integration notes, sections Release 3.1 and Release 2.1).
- ECO 2 (a notice for a rejected vertex limit, in metal on release 3.1) is deferred. Its
  patches, derivation and draft configuration (`eco/eco2/`, `signoff/mcd_compact_eco2.toml`)
  are outside the build and CI, and run at commit 3505eec with `make eco2-source`,
  `eco2-function`, `eco2-synth` and `eco2-change`, where the build holds release 3.1's
  layout. Its patches do not apply to the head's RTL and testbench. Its layout, sign-off and
  release have not run.
- No metal-only fix has been laid out with spares yet. The spare check and the equivalence script read the
  list of used spares (`flow/spares_used.txt`, empty), and their tests pass a listed used
  spare and fail an unlisted loaded one.
- `make check` through `.ci/run` from a clean clone of 4855c50 with an empty HOME took 712 s on
  an otherwise idle machine, with all 17 targets passing (the compact sequence 630 s). The
  clone lay outside the folder of the project's lock, so the lock comparison had nothing to
  compare there.
- SRAM timing, power and IR drop rest on the single typical view and the assumed SRAM power,
  and are estimates.

## Using the repository

| Command | What it does |
| --- | --- |
| `make check` | The test command: model self-tests, case traces, the testbench with coverage and mutants at both core periods, the macro-set test, the flow through placement with its checks under both grades' constraints, equivalence of the placed netlist with the RTL, the scan and reset simulations, the early sign-off of both configurations, and the ECO stage on planted misses, and the compact placement with its spare cells, checks and early sign-off, as six sequences side by side at pinned thread counts (`tests/run_checks.sh`). CI runs it through `.ci/run`. |
| `make cases` | Writes the stimulus (`tests/stimulus.py`) and the expected traces (`model/make_cases.py`) of every case in `tests/cases/`. |
| `make place` | Synthesis, floorplan, power grid, scan, global and detailed placement under `build/flow/`, with the 1 GHz constraints (`FLOW_SDC`, `FLOW_SHIFT_SDC`). |
| `make signoff` | Every stage to GDS with the ECO stage, the hand-off views of both grades and their read-back, the project's own checks of the final layout, then the full sign-off of the 1 GHz grade (`build/signoff-full-1g`) and of the 850 MHz grade (`build/signoff-full`), one after the other, and for each the worst setup groups (`make path-report`) and each clock's slack (`make clock-slack`). It fails if either run fails. |
| `make release` | The same with the sign-off's release bars for both grades, then the views, both reports and their checksums under `build/release/mcd-2.1-<commit>/`. The figures must match the record, which `make signoff SIGNOFF_FLAGS=--record` writes. |
| `make unit-cells` | The cells of each unit and of the sweep's parts at synthesis. |
| `make grade-sdc`, `make grade-timing` | The resolved difference of the two grades' constraints, and a placed database timed with both. |
| `make pin-table` | Writes the floorplan's pin table from a released abstract (`PIN_TABLE_LEF`). |
| `make abstract-check` | Compares the built abstract with release 1.0's table (`flow/abstract.tsv`) and fails on a difference of any pin, the supply pins or the outline, while obstructions alone only get a note. `make abstract-check-test` shows it failing on damaged copies, and `make abstract-table` writes the table from a released abstract (`ABSTRACT_TABLE_LEF`). `make signoff` and `make release` run the check and its test. |
| `make extraction-compare` | After a sign-off: each clock's worst setup and hold slack at SS, TT and FF on the flow's and on sign-off's parasitics, with the 1 GHz run and constraints (`SIGNOFF_GRADE=850` for the other grade). |
| `make mutant-invariant-proofs` | Proofs that the three surviving mutants change nothing at the ports (k-induction and a miter, with the open tools; `make mutant-invariant-proofs-test` shows each failing on a false claim). |
| `make compact-spare-check` | Counts the spare cells of the compact layout by class and holds the unlisted spares' ties, loads, chains, reach and the pool's area (`make compact-spare-check-test` shows it failing on each planted fault, and `make compact-spare-used-test` passing a listed used spare and failing it unlisted). |
| `make compact-spare-equivalence-test` | Prepares the equivalence proof of a netlist with three spares in use and shows the script stopping on them unlisted and keeping them listed; `make compact-spare-proof-test` runs the full proof (about three minutes). |
| `make mutant-proofs` | Equivalence proofs of the merge sorter's surviving mutants with the equivalence tool (undecided; `MUTANT_TOP=mcd MUTANT_PROOFS=chain_store_106` for mutant 106 at the top, also undecided; `make mutant-proofs-test` shows the driver failing on an observable mutant). |
| `make signoff-compact` | The compact derivative: its layout from the shared synthesis in `build/flow-compact`, its views and own checks (`make layout-checks-compact`), the full sign-off with `signoff/mcd_compact.toml` and `--record` (`build/signoff-compact`), its worst setup groups and each clock's slack. |
| `make release-compact` | The same with the release bars, then the views, the report and their checksums under `build/release/mcd-3.1-<commit>/`, after `make signoff-compact` has recorded the figures of the same layout. Release 3.1 is built with it at 45bb6aa; the head's layout is not a release. |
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
- Integration notes: releases 3.1, 2.1, 3.0, 2.0 and 1.1, the errata, the die's share of the drop, views, parasitics, placement, supplies, clocks,
  clock balancing, resets, test and the hand-off checklist at the die level.

The documents in `doc/` describe the head. The integration notes describe the shipped
releases.

`runs/` holds the table of runs (`runs.csv`), a record of each run that decided something,
the sign-off figures (`signoff.csv`), the layout picture and the picture of the ECO region.
