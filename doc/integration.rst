Integration notes
=================

``mcd`` is delivered as one flat hard block, and the renderer die carries 16 copies, one per
render channel. This page gives what you need to place, connect, time and test a copy at the
die level. The ports and registers are described in the interface description (Interface of
mcd), and the figures below come from the sign-off of the frozen RTL (run 06 in ``runs/``).

Views
-----

``make views`` writes the hand-off views of the routed block, and ``make release`` copies
them, after a sign-off with the release bars, into one folder with their checksums.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - ``mcd.gds``
     - Layout. The SRAMs are the platform's abstracts and are merged at the die level.
   * - ``mcd.lef``
     - Abstract with the pins, the M9 supply straps and the obstructions
   * - ``mcd_slow.lib``, ``mcd_typical.lib``, ``mcd_fast.lib``
     - Timing views at SS, TT and FF, each written in a session of its own from constraints
       without a driving cell
   * - ``mcd.v``
     - Final netlist with the scan chains
   * - ``mcd.spef``
     - Parasitics of the final layout
   * - ``mcd_func.sdc``, ``mcd_shift.sdc``
     - Constraints of the functional and the scan shift mode

Placement and supplies
----------------------

The die is 190.08 x 159.84 um. Its pins are on M4 (west and east) and M5 (north and south):
the vertex stream, ``clk_core`` and ``rst_core_n`` on the west edge, the trapezoid stream on
the east edge, the AHB-Lite slave, ``ahb_irq`` and ``clk_fabric`` on the north edge, and the
scan and test pins on the south edge. The eight SRAMs stand along the south edge. Signals use
M1 to M7 only, so the die level can route over the block on M8 and M9 where it keeps clear
of the supply straps.

``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide at a pitch of 10.8 um. The
block's own static drop is 1.55% of the supply, with 3 mW for each SRAM and ideal supplies on
every M9 strap. The specification's limit of 2% covers the die level and the block
together, so the die's grid has at most 0.45% left above the straps if the block keeps its
share. The allocation between the levels is not settled yet.

The block draws 54.4 mW on the reference workload, of which 43.4 mW is the assumed SRAM
power. The SRAM figures are estimates, because the platform's SRAM model has only a
typical timing view and no power.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Notes
   * - ``clk_core``
     - 1.1765 ns
     - Insertion delay at SS of 276 ps to the latest clock pin, and a mean arrival of
       239 ps at the port registers, from which the port budgets count. The limit of 350 ps
       matches the decompressor and the rasterizer, which share this clock and are balanced
       against it.
   * - ``clk_fabric``
     - 2.3529 ns
     - Asynchronous to ``clk_core``. Every crossing is inside the block.
   * - Both, scan shift
     - 10 ns
     - ``test_mode`` and ``scan_en`` high

Port budgets count from the mean clock arrival at the port registers: 530 ps outside the
block on the vertex stream, 470 ps on the trapezoid stream and 1,180 ps on the AHB-Lite
slave, with a BUFx4 driver and a 5 fF load at every port. Every port is registered inside the
block. The only gates between a register and a port are the core reset gates on
``vtx_ready`` and ``trap_valid``.

Resets
------

``rst_core_n`` may be asserted and released at any time. Both edges are synchronized inside
the block, so ``vtx_ready`` and ``trap_valid`` fall and rise only on ``clk_core`` edges. Hold
it low for at least 16 ``clk_core`` cycles. ``ahb_hresetn`` must be released synchronously to
``clk_fabric``, as AHB-Lite requires, and held low for at least 6 ``clk_fabric`` cycles. Both
clocks must run during either reset. A reset of one domain leaves the other running, and the
AHB-Lite slave answers during a core reset.

Test
----

The block has eight scan chains. Chains 0 to 6 run on ``clk_core`` with 1,584 flops each
(chain 6 has 1,583), and chain 7 runs on ``clk_fabric`` with 377 flops. The two flops of the
reset synchronizer and the synchronizer flops of the crossings are not on a chain. With
``test_mode`` high the reset synchronizer passes ``rst_core_n`` after one flop, so the tester
drives it in step with ``clk_core``. ``scan_en`` holds the SRAMs' chip enables low and opens
every clock gate. ``scan_out`` is low while ``test_mode`` is low.

What is not checked
-------------------

The views were read back once by OpenROAD: the LEF and the slow and fast Liberty parse, with
the same 497 signal pins. No die-level design has used them yet. Timing of the SRAM paths
rests on the typical-only view with a 10% derate.
