# mcd: monotone-chain decomposer

`mcd` is the monotone-chain decomposer of one render channel of a mask-inspection renderer.
It takes polygons on a 128-bit vertex stream, cuts each one into x-monotone chains, sorts
the chain heads with a merge sorter, sweeps them in x order with a 32-entry active-chain
table, and sends every closed trapezoid to the rasterizer as one 256-bit beat. It is one
flat hard block on ASAP7 with a core clock of 850 MHz, an AHB-Lite register bank on a
425 MHz fabric clock, and eight `fakeram_256x64` macros (four for the chain store, four for
the sort buffer).

Release 1.1 is release 1.0 with ECO 1, an idle notice (`STATUS[4] DONE`) with its interrupt
enable (`IRQ_EN[4]`), made on release 1.0's routed database. The ECO passes its own sign-off
with the machine's `signoff` command: SIGNOFF PASS in run 13 (`make signoff-eco1` from a clean
checkout of commit 7349361) and in run 13r (`make release-eco1` in the same checkout at
2542473, with the release bars), which cut release 1.1. Release 1.0 still passes its sign-off unchanged
(run 12, `make signoff` from a clean checkout of f2d0fef, the same layout as run 10). See
Status for what that covers and what stays open.

![Layout of mcd: standard cells coloured by unit, the eight SRAMs along the south edge with their names, and the port groups on each edge](runs/layout.png)

The picture shows release 1.0. ECO 1 removed 9 of its 71,087 cells and added 106 beside the
register bank, as the run record ECO 1 shows.

## Targets and results

Figures of release 1.1 come from run 13, and those of release 1.0 from run 10, which runs 11
and 12 repeated. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and hold also
at the fast corner, on parasitics extracted by the sign-off command.

| Target | Specification | Release 1.1 (run 13) | Release 1.0 (run 10) |
| --- | --- | --- | --- |
| Core clock, 850 MHz, setup | slack of 0 or more | +114.2 ps at SS, TNS 0 | +114.2 ps |
| Fabric clock, 425 MHz, setup | slack of 0 or more | +474.5 ps at SS | +488.6 ps |
| Scan shift, 100 MHz, setup | slack of 0 or more | +5,301.6 ps at SS; crossings and the reset bound +936.3 ps | +5,315.8 ps; +936.5 ps |
| Hold, every mode and corner | slack of 0 or more | +11.3 ps (`clk_core`, FF, both modes) | +11.3 ps |
| Uncertainty, port budgets, drivers and loads | 35, 70, 8 ps; 530, 470, 1,180 ps; BUFx4, 5 fF | held to the limits by the sign-off check `sdc` | the same |
| Core clock insertion delay | 350 ps or less | 255 ps to the latest clock pin (`make clock-check`) | 255 ps |
| SLVT cells | 32% or less | 5.8% (`make vt-check`) | 5.8% |
| Starting utilization | 54% | unchanged by the ECO | 53.3% at the floorplan, 56.9% after routing |
| Static IR drop | 2% per rail | 1.55% (estimate: 3 mW for each SRAM) | 1.55% |
| Closing event to trapezoid | 6 cycles at most | 5 cycles (bench figure `event_to_trap_cycles`) | 5 cycles |
| Throughput on the reference workload | 4.0 cycles per vertex at most | 3.438 (bench figure `cycles_per_event`) | 3.438 |
| Outline | aspect 1:1 to 1.5:1; die area of the RTL freeze | die 190.08 x 159.84 um, 1.19; 30,382.39 um2 | the same |
| Size | first estimate about 50,000 cells | 61,896 after synthesis of the patched RTL; 71,184 placed | 61,730; 71,087 |
| Router violations, DRC, LVS | none | 0, 0 judged markers, pass | the same |
| Power on the workload (TT) | | 54.5 mW (estimate, SRAMs as in 1.0) | 54.5 mW |
| Testbench coverage, mutants | 90% lines and branches; 85% and 70% of mutants caught | 99.8% and 99.1%; 29 of 30 and 18 of 20 | 99.6% and 98.9%; 29 of 30 and 19 of 20 |
| ECO change (frozen figures) | targets from the derived gate change | 106 added, 9 removed, 0 moved or resized, 232 nets rerouted (at most 273) | |

Power of release 1.0: standard cells 11.1 mW, SRAMs 43.4 mW, of which 24.0 mW is the
specification's assumed 3 mW for each SRAM and 19.4 mW is what the timer gives the SRAM
instances from their view (both estimates).

### Timing by clock

Worst slack of each clock in each mode and corner, in ps, from the sign-off report of run 13
(`make clock-slack`). The crossings between the clocks and the core reset are bounded to one
core period and have no hold check.

| Clock | Mode | SS setup | SS hold | TT setup | TT hold | FF setup | FF hold |
| --- | --- | --- | --- | --- | --- | --- | --- |
| `clk_core` | func | +114.2 | +31.1 | +316.4 | +21.8 | +379.6 | +11.3 |
| `clk_fabric` | func | +474.5 | +49.7 | +681.8 | +29.0 | +792.0 | +16.6 |
| crossings and reset | func | +936.3 | | +1,021.4 | | +1,064.0 | |
| `clk_core` | shift | +5,510.2 | +31.1 | +5,650.5 | +21.8 | +5,714.9 | +11.3 |
| `clk_fabric` | shift | +5,301.6 | +49.7 | +5,508.9 | +29.0 | +5,619.1 | +16.6 |
| crossings and reset | shift | +936.3 | | +1,021.4 | | +1,064.0 | |

The fabric setup slack is 14 ps lower than in release 1.0, because the new read-data cone of
bit 4 starts at the AHB-Lite inputs. At TT and FF the worst `clk_core` setup paths start at
`vtx_valid`, because the 530 ps outside the block on the vertex stream is the same at every
corner. The hand-off views carry the flow's own extraction, which differs from sign-off's by
up to 11.0 ps for setup and 0.4 ps for hold (integration notes, section Parasitics).

## Release 1.1

What changed for the integrator:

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

Closed:

- Release 1.0 and everything it covered: the specification, model, RTL and testbench, the
  flow to GDS with scan, clock tree, post-route ECO stage and hand-off views, the full
  sign-off with SIGNOFF PASS, the setup margin, the corrected planned size and the resolved
  hand-off constraints (run records 01 to 08). Run 12 shows that `make signoff` still
  rebuilds and passes it.
- ECO 1 (run record ECO 1): the change with its specification, reference model (which gives
  the cycle of each idle pulse and writes every trace case as before), review rows E1 to E5,
  the testbench fault V1 and the twelve findings of the review of the patched specification
  (F1 to F12), the testbench's two new runs (now twelve in all, about 11 s together) with a
  check in every run that `STATUS.BUSY` is set while work is outstanding, and the ECO's
  sign-off with SIGNOFF PASS.
- The ECO's own checks: its final netlist proved equal to the patched RTL, scan shift through
  every chain of the ECO layout, the four-state reset runs on the patched RTL and the ECO
  netlist, insertion delay, SLVT share and the read-back of its views.
- The difference between the flow's and sign-off's extraction for setup and hold, at SS, TT
  and FF for both clocks (`make extraction-compare`, integration notes, section Parasitics).
- CI runs the patched copy's `lock`, `design` and `bench` checks in every landing
  (`make eco1-function`), and took 15 minutes in all.

Open or not verified:

- Sign-off's `rtl` check passes with a note: 232 of its 35,342 compare points (active-table
  relation bits, a merge-node entry and others) rest on 64 random runs of 20,000 cycles
  rather than a proof (231 of 35,321 in release 1.0, `u_ingest.poly_last` among them). The
  project's own equivalence proof covers them: it proves the synthesized and the placed
  netlist of release 1.0, and the final netlist of the ECO, equal to the RTL with registers
  free and `scan_en` held at 0, and sign-off's `equiv` proves every register of the final
  netlist equal to the synthesized one.
- Three mutants survive. The two of the merge sorter (a write address bit of `run_first`
  and the group count of `run_last`) were not proved equivalent: `make mutant-proofs` ended
  undecided on each within its time budget, and no run showed a difference. The RTL argument
  that the next pass rewrites both registers before they are read stands unproved. The
  patched design's draw adds one in the chain store (`read_pending` stuck at 1), which no
  run shows and which is not proved either. None is in the register bank.
- The testbench does not test a counter's low half wrapping at the end of work, and review
  findings F3, F4, F6 and F9 (error bits across `ahb_hresetn`, `CLEAR` and a core reset
  against `DONE`, a core reset outlasting `ahb_hresetn`, an error bit set again by a core
  reset as in 1.0) are specified but not tested. The fabric-reset window was driven at two
  clock phases only.
- The ECO's routing budget allows a quarter more nets than the change touches, for neighbours
  that the router takes up again. That allowance was set after a trial of the layout step.
- The planned size is corrected, not reduced: the sweep is 43,122 of the 62,155 cells
  counted with module borders kept.
- The clock tree is the stock builder's from the west port. A hand-placed trunk was tried and
  left out (run 03).
- SRAM timing comes from the macro's single typical view with a 10% derate, and SRAM power is
  the assumed 3 mW plus the view's own figure, so SRAM slack, power and IR drop are
  estimates. The SRAMs are LEF abstracts in the GDS.
- The IR drop of 1.55% is the block's own. The share of the 2% that the die level needs is
  not allocated yet.
- Behaviour on polygons that break the rules of the interface description is not defined and
  not tested. Metastability is not modelled in simulation.
- No die-level design has used the hand-off views. Their read-back shows that they are
  complete and agree, not that the die level closes.
- The DRC deck runs on 64 of the die's 320 windows in each sign-off. Eleven draws on the
  layout of release 1.0 covered 218 of them (run record Release 1.0), and the ECO's sign-off
  ran one draw. 14 standard-cell windows inside the die were never checked on 1.0.
- One round of the post-route ECO stage closes misses of the planted size; a heavier plant
  (150 ps less period) was left at -0.8 ps after one round.

## Using the repository

| Command | What it does |
| --- | --- |
| `make check` | The test command: model self-tests, case traces, the testbench with coverage and mutants, the patched copy's `lock`, `design` and `bench` checks, the macro-set test, the flow through placement with its checks, equivalence of the placed netlist with the RTL, the scan and reset simulations, the early sign-off, and the ECO stage on planted misses, as two sequences side by side (`tests/run_checks.sh`). CI runs it through `.ci/run`. |
| `make cases` | Writes the stimulus (`tests/stimulus.py`) and the expected traces (`model/make_cases.py`) of every case in `tests/cases/`. |
| `make place` | Synthesis, floorplan, power grid, scan, global and detailed placement under `build/flow/`. |
| `make signoff` | Every stage to GDS with the ECO stage, the hand-off views and their read-back, the project's own checks of the final layout, then the full sign-off, the worst setup groups (`make path-report`) and each clock's slack (`make clock-slack`). |
| `make release` | The same with the sign-off's release bars, then the views with their checksums under `build/release/mcd-1.0-<commit>/`. |
| `make unit-cells` | The cells of each unit and of the sweep's parts at synthesis. |
| `make signoff-eco1` | Release 1.0's database as `make signoff` builds it, the patched copy (`make eco1-source`), the synthesis of the patched RTL, the gate change (`make eco1-change`), its layout (`make eco1-layout`), views, picture of the ECO region and own checks, then the ECO's sign-off, each clock's slack and the extraction comparison. |
| `make release-eco1` | The same with the release bars, then the views of release 1.1 with their checksums under `build/release/mcd-1.1-<commit>/`. |
| `make extraction-compare` | After a sign-off: each clock's worst setup and hold slack at SS, TT and FF on the flow's and on sign-off's parasitics. |
| `make mutant-proofs` | Equivalence proofs of the surviving mutants of the merge sorter against the design (undecided so far; `make mutant-proofs-test` shows the driver failing on an observable mutant). |
| `make drc-draws` | After `make signoff`: ten more draws of the sign-off's DRC windows on the final layout (`--seed` 2 to 11), and the windows that all the draws covered (`make drc-windows`). |

The project needs the machine's `signoff` command, which is the sign-off of this block and
is configured in `signoff/mcd.toml` (release 1.0) and `signoff/mcd_eco1.toml` (ECO 1) with
the specification's limits in `signoff/mcd.limits.toml`. The synthesis, layout, simulation and equivalence tools, their
versions and the step that each one runs are described in the Tools page in `tools/`. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`, and the flow builds its macro set under
`build/` without the withdrawn `fakeram_256x128`.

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

The documents in `doc/` describe release 1.0, apart from the integration notes. The
specification, interface description and review table of release 1.1 are the patched copies
that `make eco1-source` writes under `build/eco1/src/doc/`, and the patch
`eco/eco1/eco1.patch` shows their changes.

`runs/` holds the table of runs (`runs.csv`), a record of each run that decided something,
the sign-off figures (`signoff.csv`), the layout picture and the picture of the ECO region.
