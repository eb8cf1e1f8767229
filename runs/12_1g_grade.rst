1 GHz grade
===========

The 1 GHz grade is the same block, RTL, pins and outline as the 850 MHz grade, with
``clk_core`` at 1.000 ns and every other limit of the specification unchanged. It is built
as one layout, with the grade's constraints, and that layout is signed off with both
configurations, ``signoff/mcd_1g.toml`` and ``signoff/mcd.toml``. This record gives the path
classes that missed the period, the one fix that closed them, the threshold-voltage outcome,
and the figures against release 1.1.

Path classes
------------

Run 15 timed the head's 850 MHz placement with the 1 GHz constraints at SS with ideal clocks
(run record 1 GHz starting point): -76.4 ps, with 33 of 421 endpoint groups of ``clk_core``
below zero. The placement was rebuilt from the same sources with ``FLOW_THREADS=8`` and
timed again with ``make grade-timing GRADE_GROUPS=40``, which gave the same -76.4 ps, TNS
and group count and listed all 33. Sorted by cause, they are one kind of path: a deep cone
whose cells take nearly the whole period.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 12 13 13

   * - Failing groups at run 15
     - Groups
     - Worst (ps)
     - Stages
     - Cells (ps)
     - Wires (ps)
   * - Comparator stages (``u_cross_compare``)
     - 11
     - -58.9
     - 21 to 29
     - 917 to 985
     - 1 to 43
   * - Event queue entries, valid bits and two clock-gate enables
     - 7
     - -59.0
     - 20 to 22
     - 916 to 987
     - 3 to 10
   * - Merge sorter credits, run bounds and leaf entries
     - 8
     - -58.7
     - 19 to 23
     - 900 to 978
     - 3 to 42
   * - Relation bits of the active table
     - 3
     - -76.4
     - 20 to 21
     - 977 to 1,004
     - 6
   * - Ingest batch and polygon counts
     - 3
     - -20.5
     - 16 to 29
     - 936 to 940
     - 1 to 16
   * - Emitter count
     - 1
     - -50.8
     - 21
     - 959
     - 17

No group failed by wire or at a port, and the SRAM inputs kept slack (the worst, +6.1 ps). The flavours on these paths were mixed, 2% to 88% of the pins RVT, so the cones had
been made just fast enough for the period that they were repaired to.

The cause is the period that synthesis and repair worked to. The netlist was mapped for
1176.5 ps, and placement repaired setup to a margin of 60 ps against that period, so it
stopped at +100.1 ps and left these cones no faster than that period needed. Nothing in them
needs a shorter wire
or another placement, so moving the comparator beside the active table's relation logic, the
fanout of the relation bits and the port paths, each a possible fix, were kept for a second
attempt.

Fix
---

The layout is now built against the grade's constraints: ``FLOW_SDC`` is
``constraints/func_1g.sdc``, and the shift constraints for hold repair and the ECO stage are
``constraints/shift_1g.sdc``. Synthesis maps for 1000 ps and every repair stage works to it
with the same margins as before. No RTL, setting or script of the layout changed.

Run 16 was this flow from synthesis to GDS (``FLOW_THREADS=8``), then ``signoff run
signoff/mcd_1g.toml --only slack,electrical,clocks,power,ir`` on it. Stage by stage, the
flow's own figures of the worst setup slack were:

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Stage
     - Run 15 (ps)
     - Run 16 (ps)
     - Note
   * - Synthesis estimate
     - -123.2
     - -123.2
     - Wires by fanout alone, before repair
   * - Global placement
     - 
     - -25.2
     - Before repair
   * - Placement, ideal clocks
     - -76.4
     - +83.0
     - Repaired to 1000 ps with a 60 ps margin
   * - After the tree, before repair
     - 
     - -87.5
     - Scan enable into the fabric flops (see below); core paths +15.9
   * - Global routing
     - 
     - +10.7
     - The same scan enable paths; core paths +58.1
   * - Final, flow extraction
     - 
     - +29.9
     -
   * - Sign-off, SS
     - 
     - +71.1
     - ``clk_core``, functional

The flow leaves ``scan_en`` free so that repair also builds its buffer tree, and the
functional constraints then bound it into the fabric flops to one core period. After the tree
that bound was the worst path of the flow (-87.5 ps) until repair buffered it. Sign-off holds
``scan_en`` at 0 in the functional mode and times it at 100 MHz in scan shift, so these paths
never limited the grade.

The ten worst endpoint groups of ``clk_core`` at sign-off's SS parasitics of run 16
(``make path-report``; cells, wires and setup in ps; the flavours count the pins on the path):

::

  group                                      slack  skew   cells  wires setup stages L/R/SL
  u_cross_compare.above_low_2[*]              70.0  -5.0   854.7   4.6  30.7   20  19/13/8
  u_cross_compare.below_high_2[*]             79.7 -23.7   821.7   3.9  36.0   23  20/6/20
  u_cross_compare.below_low_2[*]              83.8 -15.1   821.6   5.6  39.0   20  28/4/8
  u_active_table.relation_above[*]            86.3 -23.4   825.3   6.9  23.1   20  14/2/24
  u_cross_compare.below_middle_2[*]           87.6  -4.5   834.7   2.9  35.3   24  24/10/14
  u_cross_compare.above_middle_2[*]           88.8 -18.0   816.9   5.1  36.3   20  19/7/14
  u_cross_compare.out_above                   89.3  -7.4   849.8   2.5  16.0   17  9/26/0
  u_active_table.relation_valid[*]            90.5 -33.1   811.5   7.2  22.8   19  14/2/22
  u_cross_compare.edge_dy_1[*]                92.1 -31.0   796.6  22.0  23.3   22  19/3/22
  u_ingest.buffer_data[0][*]                  92.7 -35.7   259.9  10.1  34.5    9  0/7/10

The same classes lead, now on LVT and SLVT pins, with 70 ps or more to spare. The port path
into the ingest buffer is the first that is not a deep cone. The budget of each class is
derived in the specification (section Timing budget at 1 GHz).

Threshold voltages, area and power
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 (run 13)
     - Head at 850 MHz (run 14)
     - 1 GHz layout (run 16)
   * - Cells after synthesis
     - 61,896
     - 61,896
     - 62,315
   * - Placed cells, final
     - 71,184
     - 71,596
     - 72,861
   * - LVT, RVT, SLVT (final)
     - 
     - SLVT 5.8%
     - 11.3%, 79.0%, 9.6%
   * - Utilization at the floorplan
     - 53.3%
     - 53.3%
     - 53.5%
   * - Insertion delay of ``clk_core`` at SS
     - 255 ps
     - 270.1 ps
     - 281.5 ps
   * - Power on the workload at TT (estimate)
     - 54.5 mW at 850 MHz
     - 54.3 mW at 850 MHz
     - 64.2 mW at 1 GHz
   * - Leakage at TT (estimate)
     - 
     - 
     - 1.16 mW, of which 1.03 mW the SRAM views
   * - Static IR drop (estimate)
     - 1.55%
     - 1.56%
     - 1.82%

At run 16 the SLVT cells give 0.110 mW of the standard cells' 0.129 mW of leakage at TT,
the LVT cells 0.012 mW and the RVT cells 0.007 mW. Power grows with the clock: 64.2 mW at
1 GHz against 54.5 mW for release 1.1 at 850 MHz is 1.18 times, the ratio of the clocks, and
of it 50.8 mW is the SRAMs (8 times the assumed 3.53 mW, and the internal power of their
view). The drop of 1.82% is within the 2% per rail.

Hold at run 16: +8.6 ps in scan shift at FF and +11.4 ps in the functional mode at FF, both
on ``clk_core``. Setup of ``clk_fabric`` +449.3 ps, crossings and reset bounds +243.0 ps.

Not tried
---------

The first attempt closed the period, so the comparator was not moved beside the relation
logic, the relation bits' fanout was not split, and no RTL changed. No reviewer was needed
for a structural change.

Sign-off of the grade (run 17)
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of f9f6418, at the default
thread counts (6 layout threads, 8 sign-off jobs), rebuilt the layout of run 16 stage for
stage (the same slack at every stage, insertion delay, SLVT share and utilization) and ran
both configurations on it, one after the other. The abstract equalled release 1.0's byte for
byte (``make abstract-check``), and the own checks passed: scan shift through every chain and
the four-state reset runs on the final netlist, insertion delay, SLVT share and utilization,
each with its failure test.

The 1 GHz run (``mcd_1g``) passed 26 checks and failed one:

::

  FAIL  gatesim      23 of 24 items passed, 4795 s
        fail final/test=idle,seed=4: fails from seed1, ones: no verdict after 20 minutes
  SIGNOFF FAIL mcd_1g (not signed off): 26 passed; failed: gatesim

The two gate-level runs of the idle test on the final netlist were cut off at the tool's
time-out of 20 minutes, while the CI of the same changes ran beside the sign-off and the
machine's load was about 25 on 15 cores. The other two starts of the same test passed after
30 and 34 minutes, and every other run passed. No run failed a check of the testbench, so
the miss is the time-out and not the design. Both configurations now give the tools three
times their time-outs (``patience = 3``), and the release runs (run 17r) judge the grade
again with that setting.

Figures of the 1 GHz run: setup +71.1 ps at SS, hold +8.6 ps (``clk_core``, FF, scan shift),
power 64.2 mW and IR drop 1.82% (estimates), coverage 99.8% of lines and 99.1% of branches,
mutants 29 of 30 and 19 of 20 (survivors 16 and 103 of the merge sorter; the chain store's
106 and 107 were set aside by the rule for a RAM's idle pins), 0 router violations, 0 judged
DRC markers, LVS pass.

The 850 MHz run (``mcd``) on the same layout failed the same check in the same way, once:

::

  FAIL  gatesim      23 of 24 items passed, 4384 s
        fail final/test=idle,seed=4: fails from ones: no verdict after 20 minutes

Its other figures: setup +247.6 ps at SS, hold +8.6 ps (the same path as at 1 GHz, since the
grades share every hold constraint), power 54.8 mW and IR drop 1.55% (estimates), coverage,
mutants, routing, DRC and LVS as at 1 GHz. Both runs wrote their figures into
``runs/signoff.csv`` (``--record``). ``make signoff`` took 182 minutes in all, of which the
two sign-off runs took about 80 and 70 minutes while CI ran beside them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 2.0 at 1 GHz (run 17)
     - 2.0 at 850 MHz (run 17)
     - 1.1 at 850 MHz (run 13)
   * - Setup slack of ``clk_core`` at SS
     - +71.1 ps
     - +247.6 ps
     - +114.2 ps
   * - Hold slack, worst
     - +8.6 ps
     - +8.6 ps
     - +11.3 ps
   * - Power on the workload at TT (estimate)
     - 64.2 mW
     - 54.8 mW
     - 54.5 mW
   * - Static IR drop (estimate)
     - 1.82%
     - 1.55%
     - 1.55%
   * - Leakage at TT (estimate)
     - 1.16 mW
     - 1.16 mW
     - not recorded
   * - Cells after synthesis, placed
     - 62,307, 72,861
     - the same
     - 61,896, 71,184

The extraction comparison (``make extraction-compare``) on this layout put sign-off's setup
slack 2.2 to 8.0 ps above the flow's and its hold slack 0.1 to 0.4 ps below, for both clocks
at SS, TT and FF, and reproduced the sign-off report within 1.1 ps.

Release (run 17r)
-----------------

``make release`` ran at 97211f1, which adds ``patience = 3`` and the recorded figures of run
17, in the checkout of run 17 moved to that commit with a clean work tree. No layout stage was
redone, since their inputs were unchanged. It ran layout-checks (the abstract again equal to
release 1.0's) and both configurations with the release bars, one after the other:

::

  SIGNOFF PASS mcd_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mcd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  release: 24 files in build/release/mcd-2.0-97211f167439

Every gate-level run passed within the longer time-out, with the same figures as run 17. The
``lock`` check is not applicable in a checkout outside the project's folder. The folder holds
the GDS, LEF, three Liberty views, netlist, SPEF, clock balance table, twelve hand-off
constraint files, both sign-off reports, ``SHA256SUMS`` and a ``RELEASE`` file naming version
2.0, the commit and both verdicts. ``make drc-draws`` ran one further draw only (see the
integration notes, section Release 2.0).
