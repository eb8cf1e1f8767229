First synthesis and placement of the full RTL
=============================================

This run took the full RTL through synthesis, the floorplan, global placement with the scan
chains, and repair with detailed placement, all at the slow corner with ideal clocks. The
RTL was the working tree at commit 0827f63, with edits to four units still in progress, and
``MERGE_WAYS`` at 8.

Size
----

Synthesis gave 69,515 cells, 13,049 of them registers, for 15,566 um2 of cells and SRAMs.
That is 39% over the planned 50,000. A trial synthesis with ``MERGE_WAYS`` at 4, the lowest
value allowed, gave 61,369 cells and 14,377 um2, which is the nearest to the plan. The
sweep synthesized alone is about 42,000 cells, so the remaining excess is not in the merge
sorter.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Cells
     - WNS (ps)
     - TNS (ps)
   * - Synthesis (estimate)
     - 69,515
     - +3
     -
   * - Global placement, before repair
     - 75,424
     - -7.0
     - -19.1
   * - Placement, after repair
     - 75,470
     - +70.0
     - 0

The placed cell counts leave out the SRAMs, taps and end caps. The outline came out at
198.72 x 164.16 um, and placement ended at 55.6% utilization with 4.8% SLVT cells.

Worst paths
-----------

After repair the core clock's worst endpoints are in the sweep:

::

  u_sweep.u_active_table.relation_valid[10]/D        slack  69.98
  u_sweep.u_cross_compare.point_dx_1[18]/D           slack  75.14
  u_sweep.u_active_table.relation_above[19]/D        slack  79.10
  u_sweep.u_cross_compare.above_middle_2[27]/D       slack  80.84

They run through the comparator's first two stages and into the relation bits of the active
table. The fabric clock has 500 ps to spare, and every crossing bound has over 200 ps.

Unconstrained reset input
-------------------------

``check_setup`` found one unconstrained endpoint, ``u_reset_sync.request/D``. The core reset
had only a ``set_max_delay`` and no input delay, so the bound had no start point and the
synchronizer's first flop was not timed. The functional constraints now give ``rst_core_n``
a zero input delay on ``clk_core``, which starts the bound and leaves the port
asynchronous. ``check_setup`` is clean in both modes after the fix.

Checks
------

The early sign-off run on the global placement passed lock, placement (taps), constrained,
exceptions and sdc. The floorplan check passed every item. The synthesized netlist was
proved equal to the RTL. Hold was not checked, because the fast corner and the clock tree
are not in the flow yet.
