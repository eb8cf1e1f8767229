# mcd: monotone-chain decomposer

`mcd` is the monotone-chain decomposer of one render channel of a mask-inspection renderer.
It takes polygons on a 128-bit vertex stream, cuts each one into x-monotone chains, sorts
the chain heads with a merge sorter, sweeps them in x order with a 32-entry active-chain
table, and sends every closed trapezoid to the rasterizer as one 256-bit beat. It is one
flat hard block on ASAP7 with a core clock of 850 MHz, an AHB-Lite register bank on a
425 MHz fabric clock, and eight `fakeram_256x64` macros (four for the chain store, four for
the sort buffer).

The block passes the full sign-off of the machine's `signoff` command: SIGNOFF PASS, from a
clean checkout with `make signoff` (run 06, commit e205510, the RTL frozen at e654dcd with
one later change to its simulation checks). See Status for what that covers and what stays
open.

![Routed layout of mcd: M2 grey, M4 blue, M5 red, M6 green, M7 orange; the eight SRAMs stand in two clusters along the south edge](runs/layout.png)

## Targets and results

Figures come from run 06 (`make signoff` from a clean checkout of commit e205510, recorded
in `runs/` as Sign-off from a clean checkout), which repeats runs 04 and 05 figure for
figure. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, and hold also at the fast corner, on parasitics
extracted by the sign-off command.

| Target | Specification | Result |
| --- | --- | --- |
| Core clock, 850 MHz, setup | slack of 0 or more | +28.8 ps, TNS 0 |
| Fabric clock, 425 MHz, setup | slack of 0 or more | met: the functional slack above covers both clocks |
| Scan shift, 100 MHz, setup | slack of 0 or more | +932 ps |
| Hold, every mode and corner | slack of 0 or more | +6.8 ps (shift, FF); +10.0 ps (functional, FF) |
| Uncertainty, port budgets, drivers and loads | 35, 70, 8 ps; 530, 470, 1,180 ps; BUFx4, 5 fF | in `constraints/`, held to the limits by the sign-off check `sdc` |
| Core clock insertion delay | 350 ps or less | 276 ps to the latest clock pin (own check `make clock-check`) |
| SLVT cells | 32% or less | 4.1% (own check `make vt-check`) |
| Starting utilization | 54% | 53.3% at the floorplan, 56.9% after routing (own check `make utilization-check`) |
| Static IR drop | 2% per rail | 1.55% (estimate: 3 mW for each SRAM, supplies on the M9 straps) |
| Closing event to trapezoid | 6 cycles at most | 5 cycles (bench figure `event_to_trap_cycles`) |
| Throughput on the reference workload | 4.0 cycles per vertex at most | 3.438 (bench figure `cycles_per_event`) |
| Outline | aspect 1:1 to 1.5:1 | die 190.08 x 159.84 um, 1.19 |
| Size | about 50,000 cells | 61,730 after synthesis, 71,779 placed |
| Router violations, DRC, LVS | none | 0, 0 judged markers, pass |
| Power on the workload | | 54.4 mW (SRAMs 43.4 mW as assumed) |
| Testbench coverage, mutants | 90% lines and branches; 85% and 70% of mutants caught | 99.6% and 98.9%; 29 of 30 and 19 of 20 |

## Status

Closed:

- Specification, interface and review table (`doc/`), the cycle-level reference model
  (`model/`), the full RTL with `MERGE_WAYS` at 4, and the self-checking testbench with
  ten runs, written from the specification. The RTL matches the model cycle for cycle on
  every trace case, and coverage and mutants meet their bars.
- The macro set without `fakeram_256x128`, synthesis, floorplan, power grid, scan (eight
  chains), clock tree, routing on M1 to M7, GDS and hand-off views (`make views`).
- The full sign-off with SIGNOFF PASS, and the project's own checks: scan shift through
  every chain, the four-state reset run, insertion delay, SLVT share and utilization.
- `make release` at e205510: SIGNOFF PASS with the release bars, and the views written with
  their checksums.
- RTL freeze at e654dcd, with the outline fixed from its synthesis (Pinfish-MCD
  specification, section RTL freeze). One RTL change followed, for a failing test: the bank access checks of the
  chain store and sort buffer wait for the first core reset. Synthesis gives the same
  netlist, and the sign-off checks `design` and `rtl` passed on the signed-off layout with it.

Open or not verified:

- The block has 61,730 cells after synthesis, 23% over the planned 50,000. Most of the
  excess is in the sweep (about 42,000 cells alone). `MERGE_WAYS` is at its lowest legal
  value.
- The clock tree is the stock builder's from the west port. A hand-placed trunk to the block
  centre was tried and left out, because it left the gated branches unbalanced (447 ps of
  insertion delay, run 03).
- SRAM timing comes from the macro's single typical view with a 10% derate, and SRAM power
  is the assumed 3 mW, so SRAM slack, power and IR drop are estimates. The SRAMs are LEF
  abstracts in the GDS.
- The IR drop of 1.55% is the block's own. The share of the 2% that the die level needs is
  not allocated yet.
- Behaviour on polygons that break the rules of the interface description is not defined and
  not tested. Metastability is not modelled in simulation.
- The hand-off views were read back once by OpenROAD outside the build (the LEF and the Liberty of
  both corners parse, with the same 497 signal pins), but no die-level design has used them.
- Two mutants survive (a write address bit of `run_first` and the group count of `run_last`
  in the merge sorter). The next pass rewrites both registers before they are read, so no
  input can show them. This rests on reading the RTL, not on a proof.
- The DRC deck ran on 64 of the die's 320 windows of 10 um, as the sign-off command draws
  them.


## Using the repository

| Command | What it does |
| --- | --- |
| `make check` | The test command: model self-tests, case traces, the testbench with coverage and mutants, the macro-set test, the flow through placement with its checks, equivalence of the placed netlist with the RTL, and the early sign-off. CI runs it through `.ci/run`. |
| `make cases` | Writes the stimulus (`tests/stimulus.py`) and the expected traces (`model/make_cases.py`) of every case in `tests/cases/`. |
| `make place` | Synthesis, floorplan, power grid, scan, global and detailed placement under `build/flow/`. |
| `make signoff` | Every stage to GDS, the hand-off views, the project's own checks of the final layout, then the full sign-off. |
| `make release` | The same with the sign-off's release bars, then the views with their checksums under `build/release/`. |

The project needs the machine's `signoff` command, which is the sign-off of this block and
is configured in `signoff/mcd.toml` with the specification's limits in
`signoff/mcd.limits.toml`. The synthesis, layout, simulation and equivalence tools, their
versions and the step that each one runs are described in the Tools page in `tools/`. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`, and the flow builds its macro set under
`build/` without the withdrawn `fakeram_256x128`.

`build/` holds every result and is not committed. You can make it a link to a folder on a
larger disk before the first run.

## Documents

The documents are in `doc/`, in reStructuredText:

- Pinfish-MCD specification: the function, the unit sections, clocks and resets, the
  floorplan, the RTL freeze and the case-file formats.
- Interface of mcd: ports, beat formats and registers.
- Design review: the review findings and the test or run that covers each.
- Macro substitution: the areas before and after the move to `fakeram_256x64`, as estimates
  from the abstract views.
- Integration notes: views, placement, supplies, clocks, resets and test at the die level.

`runs/` holds the table of runs (`runs.csv`), a record of each run that decided something,
the sign-off figures (`signoff.csv`) and the layout picture.
