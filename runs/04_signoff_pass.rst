First sign-off pass
===================

The fixes that the first full sign-off called for (run 03) went into the flow, and the same
RTL (commit e654dcd) was taken through it again with the flow of commit 3edf621. The
sign-off command ran in full, with ``--record``, in 23 minutes:

::

  PASS  structure    7 of 7 items passed, 68 s
  PASS  parasitics   3 of 3 items passed, 666 s
  PASS  electrical   13 of 13 items passed, 666 s
  PASS  slack        36 of 36 items passed, 668 s
  PASS  clocks       16 of 16 items passed, 1376 s
  PASS  routing      6 of 6 items passed, 1111 s
  PASS  drc          3 of 3 items passed, 1209 s
  PASS  ir           2 of 2 items passed, 1233 s
  SIGNOFF PASS mcd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

An earlier run on the same layout failed ``parasitics``, ``power`` and ``ir``, because the
scan output buffers had been named after their ports (``scan_out[0]_buffer``), and the
parasitics read the brackets as a bus bit:

::

  ERROR power  error run: the parasitics do not fit the layout (instance scan_out\[0\]_buffer7533:Y not found)

The buffers now have plain names, and nothing else in the layout changed.

The flow's own checks pass on the final layout (``make target-checks``), and each one
failed on its wrong input (``make target-checks-test``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 03
     - Run 04
     - Limit
   * - Setup, functional, SS / TT / FF (ps)
     - +61.8 / +337.3 / +414.8
     - +28.8 / +324.2 / +396.8
     - 0
   * - Hold, functional, SS / TT / FF (ps)
     - +27.7 / +17.9 / +6.9
     - +36.9 / +21.9 / +10.0
     - 0
   * - Hold, shift, SS / TT / FF (ps)
     - +7.0 / -0.3 / -5.2
     - +28.7 / +15.3 / +6.8
     - 0
   * - Clock pin slew, typical corner (ps)
     - 120.4
     - 33.3
     - 60
   * - Clock skew, sign-off's figure (ps)
     - 54.1
     - 22.8
     -
   * - Port register skew (ps)
     - 7.3
     - 9.1
     - 30
   * - Latest core clock pin, slow corner, own check (ps)
     - 339.4
     - 276.2
     - 350
   * - Router violations, DRC markers judged
     - 0, 0
     - 0, 0
     - 0
   * - Placed cells, SLVT share
     - 71,827, 5.3%
     - 71,779, 4.1%
     - 32%
   * - Utilization, final (starting)
     - 57.1% (53.3%)
     - 56.9% (53.3%)
     - (54%)
   * - Power, workload (mW)
     - 55.0
     - 54.4
     -
   * - Static IR drop
     - 1.72%
     - 1.55%
     - 2%

The functional setup slack at the slow corner fell from +61.8 ps to +28.8 ps. The worst
paths are still in the sweep, in the comparator's product stage and in the active table's
relation bits:

::

  u_sweep.u_cross_compare.point_dx_1[1]       -> u_sweep.u_cross_compare.below_low_2[19]     +28.8 ps
  u_sweep.u_active_table.g_entry[17].stored[61] -> u_sweep.u_active_table.relation_above[19] +47.3 ps

The cause of the lower figure was not traced. Both runs repaired the same netlist, and the
layouts differ in the SRAM clock buffers and the thousand hold buffers of the shift repair.

What rests on estimates or was not checked: every path through an SRAM is timed on its
typical-only Liberty view with a 10% derate, and the SRAM power is the 3 mW per macro that
the specification assumes, so the SRAM slack, the power and the IR drop are estimates. The
drop was computed with the block's M9 straps as ideal supplies, and the top's share of the
drop is not included. The DRC deck ran on 64 of the die's 320 windows. The SRAMs stay LEF
abstracts in the GDS, because the platform has no drawn view of them. The hand-off views
were written (``make views``) but were not read back by another design.
