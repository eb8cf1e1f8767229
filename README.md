# mcd: monotone-chain decomposer

`mcd` is the monotone-chain decomposer of one render channel of a mask-inspection renderer.
It takes polygons on a 128-bit vertex stream, cuts each one into x-monotone chains, sorts
the chain heads with a merge sorter, sweeps them in x order with a 32-entry active-chain
table, and sends every closed trapezoid to the rasterizer as one 256-bit beat. It is one
flat hard block on ASAP7 with a core clock of 850 MHz, an AHB-Lite register bank on a
425 MHz fabric clock, and eight `fakeram_256x64` macros (four for the chain store, four for
the sort buffer).

Release 1.1 (commit 2542473) is the shipped layout: release 1.0 with an idle notice
(`STATUS[4] DONE`, `IRQ_EN[4]`) made as ECO 1 on release 1.0's routed database.

The head holds release 1.1's function with the idle notice folded into the RTL, model,
testbench and documents, on a new layout built from those sources at 850 MHz with every pin
where release 1.0 has it (the head's `mcd.lef` equals release 1.0's byte for byte). It is
signed off but not released: `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of
5ada14d gave SIGNOFF PASS in run 14 (run record Head at 850 MHz). Commits after 5ada14d add
testbench checks (`CORE_RESET` reads, comments) and documents and were not signed off in a
full run; CI covers them. The head also holds what a planned 1 GHz grade needs before its own
job: `signoff/mcd_1g.toml` with `design_1g.json`, constraints from the same source as the
850 MHz ones (`make grade-sdc` shows the difference), the idle-notice and reset windows as
functions of both clock periods in the specification and the interface description, and a
testbench that passes at both core periods. The placed database of run 14 missed 1.000 ns
by 76.4 ps at SS with ideal clocks (run 15, run record 1 GHz starting point). The build now
makes one layout with the 1 GHz constraints, which `make signoff` signs off with both
configurations, and the flow's own timing of its final stage gives +29.9 ps. No sign-off of
that layout has run yet.

## Releases

Each release is rebuilt from a clean checkout of its own commit with its own commands.

| Release | Commit | Commands | Runs | Last rebuild |
| --- | --- | --- | --- | --- |
| 1.0 | 12fb5d7 | `make signoff`, `make release` | 10, 10r, 11, 11r | run 12, SIGNOFF PASS, the same layout as run 10 |
| 1.1 (shipped) | 2542473 | `make signoff-eco1`, `make release-eco1` | 13, 13r | run 13r, SIGNOFF PASS with the release bars |

![Layout of mcd: standard cells coloured by unit, the eight SRAMs along the south edge with their names, and the port groups on each edge](runs/layout.png)

The picture shows the head's layout of run 14, not release 1.1's.

## Targets and results

Figures of release 1.1 come from run 13, and those of release 1.0 from run 10, which runs 11
and 12 repeated. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and hold also
at the fast corner, on parasitics extracted by the sign-off command.

| Target | Specification | Head (run 14, not released) | Release 1.1 (run 13) |
| --- | --- | --- | --- |
| Core clock, 850 MHz, setup | slack of 0 or more | +87.4 ps at SS, TNS 0 | +114.2 ps |
| Fabric clock, 425 MHz, setup | slack of 0 or more | +512.7 ps at SS | +474.5 ps |
| Scan shift, 100 MHz, setup | slack of 0 or more | +5,339.8 ps at SS; crossings +891.5 ps | +5,301.6 ps; +936.3 ps |
| Crossing and reset bounds, functional | slack of 0 or more | +303.5 ps at SS (reset and toggle wires bounded to half a period) | +936.3 ps |
| Hold, every mode and corner | slack of 0 or more | +6.9 ps (`clk_core`, FF, scan shift) | +11.3 ps |
| Core clock insertion delay | 350 ps or less | 270.1 ps to the latest clock pin (`make clock-check`) | 255 ps |
| SLVT cells | 32% or less | 5.8% (`make vt-check`) | 5.8% |
| Starting utilization | 54% | 53.3% at the floorplan, 57.0% after routing | 53.3%, 56.9% |
| Static IR drop | 2% per rail | 1.56% (estimate: 3 mW for each SRAM) | 1.55% |
| Closing event to trapezoid | 6 cycles at most | 5 cycles | 5 cycles |
| Throughput on the reference workload | 4.0 cycles per vertex at most | 3.438 | 3.438 |
| Outline, pins | aspect 1:1 to 1.5:1; die area of the RTL freeze | die 190.08 x 159.84 um; `mcd.lef` equal to release 1.0's | the same |
| Size | first estimate about 50,000 cells | 61,896 after synthesis; 71,596 placed | 61,896; 71,184 |
| Router violations, DRC, LVS | none | 0, 0 judged markers, pass | the same |
| Power on the workload (TT) | | 54.3 mW (estimate) | 54.5 mW |
| Testbench coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.8% and 99.1%; 29 of 30 and 19 of 20 | 99.8% and 99.1%; 29 of 30 and 18 of 20 |

Power of release 1.0: standard cells 11.1 mW, SRAMs 43.4 mW, of which 24.0 mW is the
specification's assumed 3 mW for each SRAM and 19.4 mW is what the timer gives the SRAM
instances from their view (both estimates).

### Timing by clock

Worst slack of each clock in the functional mode at SS, TT and FF, in ps, from the sign-off
report of run 14 (`make clock-slack`). Release 1.1's figures are in the run record ECO 1.

| Clock | SS setup | SS hold | TT setup | TT hold | FF setup | FF hold |
| --- | --- | --- | --- | --- | --- | --- |
| `clk_core` | +87.4 | +37.1 | +321.9 | +24.7 | +387.8 | +11.2 |
| `clk_fabric` | +512.7 | +49.9 | +705.5 | +29.7 | +808.8 | +16.4 |
| crossings and reset bounds | +303.5 | | +389.4 | | +435.5 | |

In scan shift the smallest hold slack is +6.9 ps (`clk_core`, FF).

## Release 1.1

The scripts named below are in release 1.1's commit, 2542473. What changed for the integrator:

- `STATUS[4] DONE`, sticky, set when the channel goes idle after work, cleared by writing 1
  and by `ahb_hresetn`, and `IRQ_EN[4]`, its enable into `ahb_irq`. A read that shows `DONE`
  also shows complete counters. Bits 31:5 of `IRQ_EN` read as zero. Both bits were reserved
  in 1.0: a 1.0 driver that writes 0xFFFFFFFF to `IRQ_EN` gets a level interrupt that it
  never clears, and reserved bits must be written as zero (integration notes, section Release
  1.1).
- Scan chains 4, 5 and 7 are 1,585, 1,586 and 381 flops long.
- The timing views, netlist, parasitics and hand-off constraints are written again from the
  ECO's layout.

What stays as in 1.0: the ports, pin shapes and order, the outline, the supply pins, the
abstract LEF (equal byte for byte), the placement of every kept cell, the clock tree's
buffers, the core timing and the power and IR figures.

How it was made (run record ECO 1): the RTL, model, testbench and specification changes are
the patch `eco/eco1/eco1.patch`, which `make eco1-source` applies to a copy, so that the
frozen sources and scripts of 1.0 stay as they are. The gate change is derived from the
fan-in cones of the changed flops in the released flat netlist and in a flat synthesis of the
patched RTL (`eco/eco1/derive.py`), and applied to 1.0's routed database by
`eco/eco1/apply.tcl`, which places the new cells beside the register bank with every other
cell locked, hangs the new flops on nearby clock leaves and scan chains, and routes the
changed nets again. The ECO has its own sign-off configuration, `signoff/mcd_eco1.toml`,
with the same locked limits, a `[frozen]` table whose `except` lists the nine removed cells,
and targets on the frozen figures that the build checks against the derivation.

Release 1.1 was cut by run 13r into the folder `mcd-1.1-2542473b78bd` with the GDS, LEF,
three Liberty views, netlist, parasitics, six constraint files, the clock balance table and
the sign-off report, with their checksums and a `RELEASE` file naming version 1.1, commit
2542473 and the verdict PASS (run record ECO 1). Commits after 2542473 change no input of the
ECO's layout or sign-off: they add the README, run records, integration notes and the tools
page.

## Status

Closed in this work:

- ECO 1 folded into the sources, with every trace case unchanged; its scripts, targets and
  configuration stay at release 1.1's commit.
- The windows of the idle notice and the resets as functions of both periods, with tables at
  850 MHz and 1 GHz, reviewed (design review rows W1 to W4 and H1 to H7, with G1 to G8 of
  the grade's plan).
- The testbench at both core periods in twelve runs: `make check-function` and
  `make check-function-1g`, each with coverage and mutants, in every landing. The open tests
  of release 1.1 (counter wrap at the end of work, F3, F4, F6, F9, the fabric release at 22
  phases at 850 MHz and 19 at 1 GHz, one in each arc where the two clocks' edges change
  order) are in them.
- The 1 GHz constraints from the same bodies as the 850 MHz ones, and the grade's starting
  timing (run 15).
- The head signed off at 850 MHz (run 14) with its own checks, and its abstract equal to
  release 1.0's.

Open or not verified:

- The commits after 5ada14d (more `CORE_RESET` checks in the testbench, documents) were run by
  CI only, not by a full sign-off.
- Three mutants survive: `read_pending` stuck at 1 in the chain store (it differs only
  between a core reset and the first read, when nothing uses the value; sign-off's proof
  showed it equivalent in the testbench's runs but not in run 14), and the two of the merge
  sorter, each a run bound that every pass loads again before it is read (`make
  mutant-proofs` undecided).
- The core-reset bound with a wrap is not tested, and gatesim was not run at 1 GHz. The
  bound on the reset and toggle wires is held by timing, not simulated.
- The 1 GHz layout is built but not signed off.
- SRAM timing and power rest on the single typical view and the assumed 3 mW, so SRAM slack,
  power and IR drop are estimates. The die level's share of the 2% drop is not allocated.
- The DRC deck ran on the sign-off's draw of windows only; `make drc-draws` and
  `make extraction-compare` were not run on the head. No release was cut from the head.
- The planned size is corrected, not reduced, and the clock tree is the stock builder's.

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
- Integration notes: release 1.1, views, parasitics, placement, supplies, clocks, clock
  balancing, resets, test and the hand-off checklist at the die level.

The documents in `doc/` describe the head. The integration notes describe the shipped
releases.

`runs/` holds the table of runs (`runs.csv`), a record of each run that decided something,
the sign-off figures (`signoff.csv`), the layout picture and the picture of the ECO region.
