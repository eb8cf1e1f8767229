Head at 850 MHz
===============

The head holds release 1.1's function with the idle notice folded into the RTL. Its layout is
built from those sources by the flow of release 1.0, with the changes named below, and is
not released. Three runs of ``make signoff`` decided it, each from a clean checkout with the
``build`` folder empty.

First rebuild (run 14a)
-----------------------

``make signoff`` from a clean checkout of 281e37d, the fold itself, with ``FLOW_THREADS=8``.
The layout reached GDS and the own checks passed once the floorplan plan had the new chain
lengths (six core chains of 1,585 flops, one of 1,580, and 381 on the fabric clock). The
sign-off failed two checks:

::

  FAIL  crossings    8 of 9 items passed
        fail unlisted/func: 1 crossings with no [[crossing]] entry: u_cdc.snapshot_idle (clk_core)
        to u_cdc.idle_event (clk_fabric)
  FAIL  record       14 of 17 items passed
        fail setup_slack_ns: 0.08707, recorded as 0.1142 (within 0.0235)

The idle flag's crossing had stood only in ECO 1's configuration, and now stands in both
grades' configurations. The recorded figures were release 1.0's, so the head's run records
its own (``make signoff SIGNOFF_FLAGS=--record``).

The abstract of run 14a was not release 1.0's. The floorplan placed the pins by side with
the placer's pin assignment, and the netlist with the idle notice moved 1,788 lines of the
abstract (for example ``ahb_haddr[10]`` from x = 50.208 to 46.368 um on the north edge). A
speed grade must drop into release 1.0's slot, so the floorplan now reads every pin's layer,
centre and size from a pin table that ``make pin-table`` writes from release 1.0's abstract
(SHA-256 f45db2ada23c), and stops on a port without a row or a row without a port.

Run 14a also showed a fault of the post-route ECO stage's test on the new layout. The planted
period, 120 ps shorter, gave a miss of -44.0 ps that one round of repair left at -0.2 ps.
The stage now repairs setup to a margin of 10 ps, which ended the plant at +10.0 ps.

A review of the idle notice's windows found that the fabric side drops the notice of a copy
that a core reset makes it take again only if it sees the reset no later than the copy's
toggle. The two wires into the fabric synchronizer were bounded only by the crossing bound
of one core period, which allows them to differ by a whole period. Both are now bounded to
half a core period.

Preview (run 14b) and sign-off (run 14)
---------------------------------------

Run 14b was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 99f3c31, with the
pin table, the ECO margin and the lane bound. It gave SIGNOFF PASS with 27 checks. Run 14 is
the same command from a clean checkout of 5ada14d, which adds the testbench and
document changes after it, and gave SIGNOFF PASS with 27 checks and the same layout as run 14b.

Run 14: setup +87.4 ps at SS, hold +6.9 ps (``clk_core``, FF, scan shift), 71,596 placed
cells, power 54.3 mW (estimate), IR drop 1.56%, router violations, DRC and LVS clean,
coverage 99.8% of lines, mutants 29 of 30 and 19 of 20. Scan shift through every chain and
the four-state reset runs passed, insertion delay 270.1 ps, SLVT 5.8%, starting utilization
53.3%.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.1 (run 13)
     - Head (run 14)
   * - Setup slack at SS (ps)
     - +114.2
     - +87.4
   * - Hold slack (ps)
     - +11.3
     - +6.9
   * - Placed cells
     - 71,184
     - 71,596
   * - Power (mW, estimate)
     - 54.5
     - 54.3

The head's setup slack is 27 ps lower than release 1.1's, because the cells of the idle
notice change the placement and the critical comparator paths of the sweep moved (worst group
``u_sweep.u_cross_compare.out_above``). It stays above the flow's margin of 60 ps at
placement and well above zero at sign-off. Hold at the fast corner in scan shift is the
smallest slack, +6.9 ps.

Abstract
--------

The head's ``mcd.lef`` equals release 1.0's byte for byte (SHA-256 f45db2ada23c), so the
pins, their order and shapes, the outline and the supply pins are those of release 1.0.

Not run
-------

The DRC deck ran on the sign-off's draw of windows only, and ``make drc-draws`` was not run
on the head. No release folder was written. The extraction comparison
(``make extraction-compare``) was not run on the head.
