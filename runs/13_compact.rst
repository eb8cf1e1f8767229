Compact derivative
==================

The compact derivative is the 1 GHz grade on a die of at most 85% of release 2.0's area, with
release 2.0's netlist from the shared synthesis and its own floorplan in
``build/flow-compact``. The outline (core 166.32 x 146.88 um, die 170.64 x 151.20 um) and the
pin spans are derived in the specification (section Compact outline). This record gives the
three floorplan attempts, the one that was signed off, and its figures against release 2.0.

Floorplan attempts
------------------

Each attempt was built from the shared synthesis through GDS with ``FLOW_THREADS`` of 8
(attempts A and B) or 6 (attempt C), and judged at placement and global routing by the
congestion report, the worst paths and the layout picture. The clusters keep release 2.0's
order and rows in all three.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Attempt A
     - Attempt B
     - Attempt C (signed off)
   * - SRAM channel, cluster gap
     - 20, 20 um
     - 18.38, 19.946 um
     - 18.38, 19.946 um
   * - Target density
     - 0.68
     - 0.68
     - 0.66
   * - Setup WNS after placement repair (ideal clocks)
     - +80.5 ps
     - -1.2 ps
     - +72.3 ps
   * - Overflow of the first global routes
     - 8,060 tracks on 4,442 edges
     - 8,512 tracks on 4,149 edges
     - 6,958 tracks on 3,626 edges
   * - Tightest area, of what detailed routing can fill
     - 118%, (39.9, 39.9) um
     - 115%, (95.8, 115.1) um
     - 113%, (71.8, 111.7) um
   * - Gcell edges over the reserve after repair
     - none (one at 17 of 17)
     - 12, one track each
     - 2, one track each
   * - Setup, hold WNS on the global routes
     - +38.9, +12.1 ps
     - +10.7, +11.2 ps
     - +34.8, +13.3 ps
   * - Detailed routing violations
     - 0
     - 0
     - 0
   * - Setup WNS at SS, flow extraction, before the ECO stage
     - +63.4 ps
     - +34.4 ps
     - +59.3 ps
   * - Static drop ``VDD``, ``VSS`` (sign-off ``ir``)
     - 2.06% (failed), 1.82%
     - 1.83%, 1.63%
     - 1.70%, 1.42% (run 19)

No gcell edge was short of its full tracks after any attempt's global routing, and every edge
over the reserve lay in a gcell column of a core M5 strap, whose via stacks take tracks on the
layers below. The post-route ECO stage found nothing to repair on any of them.

Attempt A kept release 2.0's channel and gap of 20 um with a target density of 0.68. It met
timing with +63.4 ps and routed clean, but ``signoff run signoff/mcd_compact.toml --only
power,ir,grid,placement`` failed ``ir``:

::

  FAIL  ir           1 of 2 items passed, 1389 s
        fail drop/VDD: 2.0554 % (at most 2), 14.4 mV at clkbuf_leaf_0__012042_ (109.674, 44.01)

The drop map of that run put every node over 10 mV in the rows of the gap and of the chain
store's channel, and none elsewhere. The core grid's M5 straps stand every 10.8 um, and the
grid cuts those inside an SRAM's halo. With 20 um between the SRAMs, the gap kept one strap,
9.7 um from its rows' west end, and the chain store's channel one, 10.7 um from its rows' east
end, where the worst node lay. Release 2.0 has the same straps but filled those rows less
(45% and 62% against 64% and 69% of their area), and measured 1.68% on ``VDD``.

Attempt B moved the SRAMs so that the straps fall where the rows need them: channels of
18.38 um and a gap of 19.946 um put two straps in the rows of the gap and of the sort
buffer's channel, so that no cell there is more than 5.4 um of rail from a strap, and leave
no cell of the chain store's channel more than 7.4 um from its strap. The worst ``VDD`` node moved to the west end of the chain store's
channel and the drop fell to 1.83% (``--only power,ir``). With the same density target, global
routing left 12 gcell edges over the reserve after repair and the setup slack fell to +34.4 ps.

Attempt C kept B's floorplan and lowered the target density to 0.66, still 6 points above
the cells' share of the free rows after placement repair (60.4%). It left two gcell edges over
the reserve, kept +59.3 ps, and is the layout that ``make signoff-compact`` built and signed
off.

Sign-off
--------

Run 19 was ``make signoff-compact`` from a clean checkout of cb83622 (96 minutes): synthesis
and the compact layout from scratch, the same DEF as attempt C, the layout checks, then the
full sign-off with ``--record``. Every figure met its target, and the verdict was SIGNOFF FAIL
on one item of ``sdc``:

::

  FAIL  sdc          22 of 23 items passed, 3091 s
        fail input_delay/func: scan_in[7]: [0, 1.176] ns against the mean clock arrival at FF (min at most 0, max at least 1.17645)
  SIGNOFF FAIL mcd_compact (not signed off): 26 passed; failed: sdc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The functional body sets the budgets of the fabric chain's scan ports to
``int($fabric_period / 2.0)``, 1176 ps, where the specification asks for half the fabric
period, 1176.45 ps. The sign-off measures the budget from the mean clock arrival, and
``at_mean_arrival`` references the register nearest the mean. On release 2.0's layout that
register arrived late enough to cover the 0.45 ps, and on the compact layout it does not. The
body is an input of every layout stage of release 2.0, so it stays as it is. Sign-off and the
hand-off views of the derivative take ``constraints/func_1g_compact.sdc``, which sources the
1 GHz file and restates the two budgets at exactly half the period. The layout is built with
the 1 GHz file as before, since the 0.45 ps bounds only the scan path into the fabric chain,
which the functional mode holds off. ``signoff run signoff/mcd_compact.toml --only sdc`` on the
same layout then gave PASS with 23 of 23 items (run 19s, 49 minutes, most of it in the
two audit sessions). ``lock`` was not applicable because the clean checkout
had no lock beside it.

The ten worst endpoint groups of ``clk_core`` at sign-off's SS parasitics (``make
compact-path-report``; slack, skew, cells and wires in ps) are the comparator and relation-bit
cones of release 2.0, all with 73 ps or more to spare:

::

  group                                      slack  skew   cells  wires stages
  u_sweep.u_cross_compare.above_high_2[*]     73.6 -13.7   851.3   4.5   21
  u_sweep.u_cross_compare.above_low_2[*]      78.4 -13.0   831.8   5.2   23
  u_sweep.u_cross_compare.below_high_2[*]     78.9 -16.3   830.7   4.1   18
  u_sweep.u_cross_compare.above_middle_2[*]   82.2 -12.5   827.0   6.9   17
  u_sweep.u_active_table.relation_above[*]    82.2 -27.3   825.9  10.4   19
  u_sweep.u_cross_compare.below_middle_2[*]   87.4 -16.6   821.9   5.0   24
  u_sweep.u_active_table.relation_valid[*]    87.7 -37.7   790.4  32.2   20
  u_sweep.u_cross_compare.below_low_2[*]      89.2 -18.3   816.0   4.4   18
  u_sweep.u_cross_compare.out_above           95.1 -12.5   831.9   1.9   17
  u_sweep.u_cross_compare.edge_dy_1[*]        96.1 -20.1   799.1  32.8   23

Run 19r was ``make release-compact`` from a clean checkout of a9b25d1 beside the project's
lock (85 minutes). Synthesis and the compact layout were rebuilt and gave the same DEF as run
19, every own check passed, and the sign-off with the release bars ended:

::

  SIGNOFF PASS mcd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release folder ``mcd-3.0-a9b25d1d31ac`` holds 17 files with their checksums.

Figures against release 2.0
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (run 17)
     - Compact (run 19)
   * - Die
     - 190.08 x 159.84 um, 30,382.4 um2
     - 170.64 x 151.20 um, 25,800.8 um2
   * - Utilization at the floorplan, final
     - 53.5%, 57.3%
     - 63.3%, 67.7%
   * - Cells after synthesis, placed
     - 62,307, 72,861
     - 62,307, 72,579
   * - Setup WNS at SS, 1 GHz
     - +71.1 ps
     - +79.0 ps
   * - Hold WNS (FF)
     - +8.6 ps (scan shift)
     - +12.5 ps (both modes)
   * - Insertion delay of ``clk_core`` at SS
     - 281.5 ps
     - 269.1 ps
   * - Static drop ``VDD``, ``VSS``
     - 1.68%, 1.82%
     - 1.70%, 1.42%
   * - SLVT share
     - 9.6%
     - 9.8%
   * - Power at TT, leakage (estimates)
     - 64.2 mW, 1.16 mW
     - 63.8 mW, 1.17 mW
   * - Wire length
     - 579,230 um
     - 566,242 um
   * - Coverage, mutants
     - 99.8% and 99.1%; 29 of 30, 19 of 20
     - 99.8% and 99.1%; 29 of 30, 18 of 20

The smaller die shortens the wires by 2.2% and moves power little, since the SRAMs take
50.8 mW of it in both. The lower ``VSS`` drop follows from the straps that the narrower
channels and gap bring into the rows between the SRAMs.

Not done or not checked
-----------------------

* ``make signoff-compact`` failed on the truncated fabric scan budget, and was not run again
  after the fix. The release run 19r is a full sign-off of the same layout and passed.
* The control mutant 106 (the chain store's ``read_pending`` stuck at 1) survived run 19,
  where run 17 had set it aside by the sign-off's rule. The two merge-sorter mutants survive as
  before.
* Attempts A and B were timed and checked by the flow and by ``--only`` runs of the
  sign-off, not by a full sign-off.
* The placement density target was judged at 0.68 and 0.66 only, and the channel and gap
  widths from the strap positions only, not by a sweep.
* ``make eco-test`` has not run on the compact layout.
