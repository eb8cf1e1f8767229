Releases 2.1 and 3.1
====================

This record covers the correction of the port budgets, the tests added for the surviving
mutants and the core-reset bound, the spare cells of the compact layout, and the runs that
rebuilt and judged both layouts (runs 20 to 21d in the table of runs).

Port budgets
------------

Release 3.0's sign-off failed ``sdc`` on ``scan_in[7]`` because the functional body wrote the
half-period budgets as ``int($period / 2.0)``:

::

  fail input_delay/func: scan_in[7]: [0, 1.176] ns against the mean clock arrival at FF (min at most 0, max at least 1.17645)

The body now writes the core scan budgets as half the created period (588.25 ps at 850 MHz,
500 ps at 1 GHz) and the fabric scan budgets as half the true 425 MHz period (1176.47 ps),
since the created fabric period is the specification's 2,352.9 ps, which is rounded down. Only
the crossing, reset and lane bounds are still rounded down, each with a comment, because
rounding down tightens a bound. The derivative's own functional file is gone, and
``signoff/mcd_compact.toml`` reads the 1 GHz files.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Budget
     - Releases 2.0 and 3.0
     - Releases 2.1 and 3.1
     - Limit of the sign-off
   * - ``scan_in[7]``, ``scan_out[7]``
     - 1,176 ps (3.0: 1,176.45)
     - 1,176.47 ps
     - 1,176.45 ps
   * - Core scan ports at 850 MHz
     - 588 ps
     - 588.25 ps
     - 588.25 ps

The hand-off constraints of release 2.1 differ from release 2.0's only in these lines, for
example at SS and 1 GHz ``set_input_delay -clock clk_fabric -max 1262.724`` for ``scan_in[7]``
where release 2.0 has 1262.253. The ``sdc`` check of run 20r passed 23 of 23 items at both
grades.

The arming flags of the SRAM access checks in the chain store and the sort buffer had a start
value, which synthesis reported as a value that cells do not hold. Each flag now stands with
its check inside a region that synthesis does not read. The synthesized netlist is byte for
byte release 2.0's, and ``make equivalence-synth`` proved it equal to the RTL.

Tests and mutants
-----------------

``idle_resets`` now also asserts ``rst_core_n`` with its first low edge at ``E + 2`` and at
``E + 3`` after a last beat that wraps the low half of ``TRAPEZOIDS``, after filling the
counter to 0xFFFF (about 65,536 trapezoids), and expects ``DONE`` clear in the first read after
the reset and once the crossing has settled. The specification allows either outcome at
``E + 3`` only for a synchronizer whose first flop goes metastable, which the simulation does
not model, so ``E + 3`` there is the late case of ``E + 2``. On a copy of the RTL whose core
reset keeps ``idle_seen`` the run fails:

::

  MISMATCH at 322546 ns: core reset at E + 2 after a wrapping last beat: DONE reads 0, then 1

A second copy, in which a pending carry no longer holds off the notice, still passed, because
the copy handshake was out of phase, so the test does not pin the wrap's one-cycle delay
alone. The run grew from 1.6 s to 8.1 s, and the twelve runs take 27.1 s at 850 MHz.

No test can kill the three surviving mutants, because the ports never see them, and
``make mutant-invariant-proofs`` now proves that:

* Mutant 106 (the chain store's ``read_pending`` stuck at 1) changes ``store_read_data`` only
  on edges where the design holds it. The sweep reads that register only in the phases
  Advance3, Insert3 and Insert4. A miter of the sweep against a copy whose read data is free
  outside those phases is unsatisfiable (ABC, 78 s), and satisfiable once Insert4 is cut too.
  A k-induction proof (depth 4) shows that in those phases the design's register equals the
  mutant's.
* Mutants 16 and 103 (the merge sorter's run bounds) differ only in a bound that no pass
  reads: mutant 103's extra advance comes after the last group has read it, and mutant 16's
  missing reset value is reloaded by the next pass before it is read. Shadow registers that
  follow each mutant's bound equal the design's wherever a pass reads it (k-induction,
  depth 3).

The equivalence tool's proofs of the two merge-sorter mutants ended undecided (run record
ECO 1), so Yosys, SBY and ABC stand in for this step. For mutant 106 the equivalence tool was
not tried first. ``make mutant-invariant-proofs-test`` shows each
proof failing on a false claim. The sign-off's mutant check still counts the three as
survivors, since its own proof runs out of time, and the bars pass with 29 of 30 and 18 of 20.
The proofs run outside CI.

Spare cells
-----------

The pool is specified in the specification, section Spare cells, and reviewed as rows S1 to
S8 of the design review. ``flow/spares.tcl`` places 41 groups of 12 spares and a tie cell on a
24 um grid after the scan stitch. ``make compact-spare-check`` counts them by class and holds
ties, loads, chains, reach and area, and its test failed each planted fault with its own line:

::

  spare: FAIL  every spare input is on a tie cell (1 not: spare_0_3/A)
  spare: FAIL  no spare output has a load (1 loaded: spare_0_0/Y)
  spare: FAIL  no spare flop is on a scan chain (2 on one: .../QN, .../SI)
  spare: FAIL  every standard cell within 20.0 um of a group (farthest 24.1 um, 611 beyond)
  spare: FAIL  class xor has 40 cells, 1 in each of 41 groups is 41
  spare: FAIL  spare cells take 60.4 um2, 0.58% ...

The first spare layout failed the sign-off's ``equiv``, because the tree script hung an SRAM's
clock pin on a repair buffer of ``scan_en``, which it took for a clock leaf since that net
drives scan flops. The script now counts flop clock pins only. No SRAM pick of an earlier
layout changes.

Release 2.1
-----------

Run 20 was ``make release`` from a clean checkout of 3fdcc50 beside the project's lock. It
rebuilt synthesis and the layout, which came out equal to release 2.0's byte for byte (the
DEF of every stage, the final netlist, the LEF, the Liberty views, the SPEF, the clock
balance table), and passed every layout check, then stopped at the first sign-off:

::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The release targets had passed ``SIGNOFF_FLAGS`` to the release runs so that one run would
also record its figures. They no longer do (fe0c159), and ``make release`` in the same
checkout moved to fe0c159 (run 20r, 177 minutes with the layout checks) gave SIGNOFF PASS
with the release bars for ``mcd_1g`` and for ``mcd``, 29 checks each, ``record`` among them
against release 2.0's recorded figures, and wrote ``mcd-2.1-fe0c1597c598`` with 24 files.
Every file but the functional constraints, the GDS (its header), the two reports and the
checksums equals release 2.0's. ``make signoff`` was not run again for release 2.1, since the
release run is a full sign-off of both grades on a layout equal to release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (SS unless named)
     - 2.0 (run 17r)
     - 2.1 at 1 GHz (run 20r)
     - 2.1 at 850 MHz (run 20r)
   * - Setup slack of ``clk_core``
     - +71.1 ps at 1 GHz
     - +71.1 ps
     - +247.6 ps
   * - Smallest hold slack (FF)
     - +8.6 ps
     - +8.6 ps
     - +8.6 ps
   * - ``sdc`` check
     - 23 of 23, budgets truncated
     - 23 of 23
     - 23 of 23
   * - Static drop, ``VDD`` and ``VSS``
     - 1.68%, 1.82%
     - 1.68%, 1.82%
     - 1.43%, 1.55%

The compact layout with spares
------------------------------

Run 21 built the compact layout with spares from a clean checkout of 02e75c8 (27 minutes to
the end of the layout checks). Starting utilization stayed 63.3%, since the spares come after
the floorplan. Every layout check passed, the spare check among them (41 groups, the farthest
standard cell 17.0 um from a group, 60.4 um2 or 0.56% of the cell area), and ``make
compact-eco-test`` closed its planted 20 ps setup miss and 10 ps hold miss on this layout. A
sign-off run with ``--record`` and the checks that give the recorded figures then failed the
drop:

::

  FAIL  ir           1 of 2 items passed, 1876 s
        fail drop/VDD: 2.0431 % (at most 2), 14.3 mV at clkbuf_3_4_0_clk_core (93.798, 30.51)

The drop map showed the nodes of the chain store's channel at 1.1% to 1.3% in the band of
the lower SRAM row, and a spike of 0.8% on the one row where a BUFx16f of the tree stood at the
channel's west end, 7 um of 18 nm rails from the channel's only ``VDD`` strap (x = 99.85 um).
The worst node of release 3.0 lay in the same band, at a leaf buffer, with 1.70%. With spares
the tree came out with more BUFx6f and fewer BUFx4f leaves (307 and 125, against 157 and 308),
and the large buffer fell on the weak rail end. The tree script now moves every tree buffer
of the compact layout that stands more than 3 um of rail from the nearest ``VDD`` strap on its
row to within 3 um, before it legalizes the tree (349 buffers moved, the farthest from
6.6 um). Run 21f built that layout in a working folder and ran the sign-off's ``ir``,
``slack``, ``clocks``, ``electrical``, ``placement`` and ``routing``, which all passed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 3.0 (run 19)
     - First layout with spares (run 21)
     - Buffers near straps (run 21f)
   * - Setup slack at SS
     - +79.0 ps
     - +54.7 ps
     - +40.5 ps
   * - Smallest hold slack (FF)
     - +12.5 ps
     - +9.3 ps
     - +12.3 ps
   * - Static drop, ``VDD`` and ``VSS``
     - 1.70%, 1.42%
     - 2.04%, 1.62%
     - 1.60%, 1.42%
   * - Insertion delay at SS
     - 269.1 ps
     - 265.4 ps
     - 266.6 ps
   * - Placed cells, final utilization
     - 72,579, 67.7%
     - 72,643, 67.8%
     - 72,741, 67.8%
   * - SLVT share
     - 9.8%
     - 9.1%
     - 9.8%

Run 21s was ``make signoff-compact`` (``--record``) on the layout of run 21, in its checkout
moved to 7d4e4b1, whose layout inputs were unchanged (87 minutes). 27 checks passed, among
them ``gatesim`` with the new wrap test on both netlists, ``equiv``, ``lvs``, ``drc`` (one
draw) and ``sdc``, and ``ir`` failed as in run 21:

::

  SIGNOFF FAIL mcd_compact (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The setup slack fell by 24 ps with the spares and by 14 ps more with the moved buffers. The
worst paths are the comparator cones of release 3.0, and no path was analysed further.

Not done or not checked
-----------------------

* Release 3.1 was not released. The candidate layout (run 21f) has not had a full sign-off,
  so its gate-level runs, equivalence, LVS, DRC and crossings with the moved buffers are not
  checked, and ``make release-compact`` needs a recorded ``make signoff-compact`` of it first.
  The figures in ``runs/signoff.csv`` for ``mcd_compact`` are run 21s's.
* ``make signoff`` was not run for release 2.1 (see Release 2.1).
* DRC was not drawn on every standard-cell window: 14 inside release 2.1's die and 18 on its
  edge after 14 draws; the compact layouts had one draw each at most.
* The wrap test does not pin the wrap's one-cycle delay alone (see Tests and mutants).
* No metal-only fix has used a spare, so the rules for used spares are not exercised.
