Integration notes
=================

``mcd`` is delivered as one flat hard block, and the renderer die carries 16 copies, one per
render channel. This page gives what you need to place, connect, time and test a copy at the
die level. The ports and registers are described in the interface description (Interface of
mcd). Release 2.1 replaces release 2.0 with exact port budgets in its constraints (see
Release 2.1 and Erratum to releases 2.0 and 3.0), and release 3.1, the compact derivative with
spare cells, is released (release run 22r, see Release 3.1). Release 3.0 is the compact
derivative of the 1 GHz grade on a die of 85% of release 2.0's area (see Release 3.0). Release 2.0 is the 1 GHz speed grade, with release 1.1's
function on a new layout that is signed off at 1 GHz and at 850 MHz (see Release 2.0). Release 1.1 is release 1.0 with
ECO 1, which adds an idle notice to the register bank (see Release 1.1). Unless a figure names
release 1.1, 2.0 or 3.0, it comes from release 1.0, the sign-off of the frozen RTL with the setup
margin and the ECO stage (run 10 in ``runs/``, cut as release run 10r). Figures that rest on
the SRAM's typical-only timing view or on the assumed SRAM power are marked as estimates.
Every release has the two faults of Erratum to releases 1.0 to 3.1, where their workarounds
are given.

Each release is built from a clean checkout of its own commit with the commands that the
README lists for it.

Release 3.1
-----------

Release 3.1 replaces release 3.0. It is release 3.0's outline, pins, supply straps,
constraints and function with the corrected port budgets (see Erratum to releases 2.0 and
3.0) and a pool of 533 spare cells in 41 groups in its base layers, so that a later fix of the
compact die can be made in metal alone (specification, section Spare cells). The clock tree's
buffers stand within 3 um of rail from a ``VDD`` strap, which keeps the drop under the limit
next to the SRAM channels. Its figures come from its release run 22r, which rebuilt the layout of its sign-off run 22
byte for byte and wrote ``mcd-3.1-45bb6aa72bf2``.

What changes for you against release 3.0:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.0
     - Release 3.1
   * - Setup slack of ``clk_core`` at SS
     - +79.0 ps
     - +40.5 ps
   * - Smallest hold slack (FF)
     - +12.5 ps
     - +12.3 ps
   * - Insertion delay of ``clk_core`` at SS
     - 269.1 ps
     - 266.6 ps
   * - Static drop, ``VDD`` and ``VSS``
     - 1.70%, 1.42%
     - 1.60%, 1.42%
   * - Placed cells, final utilization
     - 72,579, 67.7%
     - 72,741, 67.8%
   * - SLVT share
     - 9.8%
     - 9.8%
   * - Power on the workload (TT, estimate)
     - 63.8 mW
     - 64.0 mW

The setup slack fell with the spares, because the tree builder clustered the comparator's
launch and capture registers into branches that part earlier, and again with a repair choice
at global route in one of the comparator's cones (run record Release 3.1). Both are inside the
block and leave 40 ps at SS.

The spare cells are named ``spare_*``. Their inputs are tied low and their outputs are open,
and the 41 spare flops are clocked from ``clk_core`` and stand on no scan chain, so the scan
chains, chain lengths and test patterns are those of release 3.0. The netlist and the LEF
obstructions change, the pins do not. The pool takes 62.2 um2, 0.58% of the other standard
cells. No spare is used in release 3.1, and its list of used spares is empty.

The layout has had 23 distinct DRC draws (the sign-off's own and ``--seed`` 2 to 13, 21 to 26
and 31 to 34), which all passed with no judged marker and covered 239 of the 288 windows.
Never drawn: 40 windows half or more over an SRAM, 4 partly over one, 3 standard-cell windows
on the die's edge (10,0 0,12 0,15) and 2 inside it (10,1 16,9), in columns and rows from the
south-west corner.

Release 2.1
-----------

Release 2.1 replaces release 2.0 and corrects its hand-off constraints (see Erratum to
releases 2.0 and 3.0). Its layout is release 2.0's. Rebuilt from a clean checkout of its
commit, the final DEF, the netlist, the LEF, the Liberty views, the SPEF, the clock balance
table and the scan-shift constraints all came out equal to release 2.0's byte for byte, since
synthesis gave the same netlist and no layout stage was changed by the corrected budgets.
Every figure of release 2.0 below stands for release 2.1, and you can drop it into the same
slots.

What changes for you are the functional constraints, ``mcd_func_<corner>.sdc`` (850 MHz) and
``mcd_func_1g_<corner>.sdc`` (1 GHz). The budgets of the scan ports are half the period of
their chain's clock, written exactly, and the figures in the files are these plus or minus the
mean arrival of the clock at the block's registers, as for every port:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Grade
     - Release 2.0
     - Release 2.1
   * - ``scan_in[7]``, ``scan_out[7]`` (``clk_fabric``)
     - Both
     - 1,176 ps
     - 1,176.47 ps
   * - ``scan_in[0]`` to ``scan_in[6]``, ``scan_en``, ``test_mode``, ``scan_out[0]`` to
       ``scan_out[6]`` (``clk_core``)
     - 850 MHz
     - 588 ps
     - 588.25 ps
   * - The same
     - 1 GHz
     - 500 ps
     - 500 ps

The fabric budget is half the true 425 MHz period. The fabric clock itself is created at
2,352.9 ps, the specification's period rounded down, and half of that would fall 0.02 ps short.
The core budget at 850 MHz is half the created period of 1,176.5 ps, which is at or above half
the true 850 MHz period (588.24 ps). The bounds of the crossings, of the core reset and of the
reset and copy toggle wires are still rounded down to whole picoseconds, because rounding down
tightens a bound.

Release 2.1's layout equals release 2.0's, so release 2.0's DRC draws hold for it. With the
draws of ``--seed`` 10 to 20, all passed with no judged marker, it has had 20 distinct draws,
which covered 239 of the 320 windows. Never drawn: 48 windows half or more over an SRAM, 6
partly over one, 16 standard-cell windows on the die's edge (2,0 6,0 10,0 18,0 19,0 19,1 19,2
19,3 19,4 19,5 0,13 0,15 1,15 2,15 6,15 7,15) and 11 inside it (10,1 18,1 10,2 18,2 18,3 18,4
5,11 6,11 1,14 5,14 7,14), in columns and rows from the south-west corner.

Erratum to releases 2.0 and 3.0
-------------------------------

The functional constraints of releases 2.0 and 3.0 understate the budgets of the scan ports,
which are half the period of the chain's clock. A budget rounded down asks less of the block
than the specification does. Both releases passed sign-off with them, release 2.0 only because
the clock's reference register arrived later than the mean at every corner. Use releases 2.1
and 3.1 instead.

.. list-table::
   :header-rows: 1
   :widths: 16 38 16 16 14

   * - Release
     - Ports
     - Shipped
     - Correct
     - Replaced by
   * - 2.0, both grades
     - ``scan_in[7]``, ``scan_out[7]``
     - 1,176 ps
     - 1,176.47 ps
     - 2.1
   * - 2.0, 850 MHz
     - ``scan_in[0]`` to ``scan_in[6]``, ``scan_en``, ``test_mode``, ``scan_out[0]`` to
       ``scan_out[6]``
     - 588 ps
     - 588.24 ps (588.25 ps shipped in 2.1)
     - 2.1
   * - 3.0
     - ``scan_in[7]``, ``scan_out[7]``
     - 1,176.45 ps
     - 1,176.47 ps
     - 3.1

Release 3.0's own functional file had already restated the fabric budgets at half the created
period (2,352.9 ps), which is 0.02 ps short of half the true period.

Erratum to releases 1.0 to 3.1
------------------------------

Every release up to 3.1 has two faults at the ports. No release carries the repair yet.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Fault
     - What software sees
     - Workaround
   * - A ``FLUSH`` applied while a polygon that the port has taken waits for admission (for
       a free side, a free half, or still in the input buffer) is lost with no batch open,
       and with a batch open it closes the batch before that polygon.
     - With ``TIMEOUT`` 0 the polygon stays in an open batch, its trapezoids never come out,
       and ``STATUS`` reads ``BUSY``. Otherwise the polygon lands in a later batch.
     - Keep ``TIMEOUT`` above 0, so that the idle timeout closes the batch. With ``TIMEOUT``
       0, write ``FLUSH`` again when ``BUSY`` stays set after the last expected trapezoid.
   * - ``STATUS`` shows ``CORE_RESET`` with ``PENDING`` clear for one read at the start of a
       core reset.
     - Software that waits for ``PENDING`` clear can go on while the core is returning to
       the reset value of ``CTRL``.
     - Wait until a read shows both ``PENDING`` and ``CORE_RESET`` clear.

Drop budget of the die
----------------------

The block's static drop is measured by the sign-off from ideal supplies on every M9 strap of
the copy, with the assumed SRAM power (an estimate). The die's grid may drop the rest of the
2% on each rail, from its bumps to the copy's straps, and that rest is a requirement on the
die. The nominal supply is 0.70 V.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Release and grade
     - Block, ``VDD``
     - Die, ``VDD``
     - Block, ``VSS``
     - Die, ``VSS``
   * - 2.1 and 2.0, 1 GHz
     - 1.68% (11.8 mV)
     - 0.32% (2.2 mV)
     - 1.82% (12.8 mV)
     - 0.18% (1.2 mV)
   * - 2.1 and 2.0, 850 MHz
     - 1.43% (10.0 mV)
     - 0.57% (4.0 mV)
     - 1.55% (10.9 mV)
     - 0.45% (3.1 mV)
   * - 3.0, 1 GHz
     - 1.70% (11.9 mV)
     - 0.30% (2.1 mV)
     - 1.42% (10.0 mV)
     - 0.58% (4.0 mV)
   * - 3.1, 1 GHz
     - 1.60% (11.2 mV)
     - 0.40% (2.8 mV)
     - 1.42% (10.0 mV)
     - 0.58% (4.0 mV)

A die that runs a copy of release 2.1 at 1 GHz must therefore deliver ``VSS`` to its straps
within 1.2 mV and ``VDD`` within 2.2 mV, averaged as the sign-off's static analysis does. A
die that runs it only at 850 MHz has 4.0 mV and 3.1 mV. A die that runs a copy of release 3.1
must deliver ``VDD`` within 2.8 mV and ``VSS`` within 4.0 mV.

Release 3.0
-----------

Release 3.0 is the compact derivative of the 1 GHz grade, for the die revision that packs the
16 channel slots tighter. It is release 2.0's netlist, function, registers, clocks, modes and
constraints on a smaller outline, with its own floorplan and layout. Its die takes 85% of
release 2.0's area, and its signal pins keep release 1.0's edges, layers, shapes and order
along each edge at new places. It is signed off at 1 GHz only (``signoff/mcd_compact.toml``).

What changes for you:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 2.0
     - Release 3.0
   * - Die
     - 190.08 x 159.84 um (30,382.39 um2)
     - 170.64 x 151.20 um (25,800.77 um2)
   * - Core
     - 185.76 x 155.52 um
     - 166.32 x 146.88 um
   * - Starting utilization
     - 53.5%
     - 63.3%
   * - M9 supply straps
     - 17 ``VDD``, 18 ``VSS``, 155.54 um
     - 16 ``VDD``, 16 ``VSS``, 146.90 um
   * - Setup slack of ``clk_core`` at SS, 1 GHz
     - +71.1 ps
     - +79.0 ps
   * - Smallest hold slack
     - +8.6 ps (``clk_core``, FF, scan shift)
     - +12.5 ps (``clk_core``, FF, both modes)
   * - Insertion delay of ``clk_core`` at SS, latest pin
     - 281.5 ps
     - 269.1 ps
   * - Power on the reference workload at TT (estimate)
     - 64.2 mW
     - 63.8 mW
   * - Leakage at TT (estimate)
     - 1.16 mW
     - 1.17 mW
   * - Static IR drop of the block (estimate)
     - 1.82% (``VSS``), 1.68% (``VDD``)
     - 1.70% (``VDD``), 1.42% (``VSS``)
   * - Scan chains 0 to 6 on ``clk_core``, chain 7 on ``clk_fabric``
     - 1,585 (6 chains), 1,580, 381
     - 1,585 (6 chains), 1,580, 381
   * - Placed cells, SLVT share
     - 72,861, 9.6%
     - 72,578, 9.8%

The supply pins are the 32 M9 straps of the compact grid, 1.6 um wide and 146.90 um long (y
2.151 to 149.049 um): ``VSS`` at x = 2.36 um and every 10.8 um to 164.36 um, and ``VDD``
2.6 um east of each, from 4.96 um to 166.96 um. The last ``VDD`` strap ends 0.08 um east of
the core, inside the die.

The signal pins keep release 1.0's edge, layer, shape and order along the edge. Their places
are in ``flow/pins_compact.tsv`` (port, layer, centre and size), which the floorplan reads,
and in the release's ``mcd.lef``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Edge
     - Ports
     - Release 2.0
     - Release 3.0
   * - West
     - ``clk_core``, ``rst_core_n``
     - 81.804 and 81.900 um
     - 77.484 and 77.580 um, 1.884 and 1.980 um above the middle as before
   * - West
     - ``vtx_*`` (130)
     - 92.364 to 157.836 um
     - 92.364 to 149.196 um
   * - East
     - ``trap_*`` (258)
     - 2.028 to 157.836 um
     - 2.028 to 149.196 um
   * - North
     - ``ahb_*``, ``clk_fabric`` (89)
     - 0.780 to 188.844 um
     - 0.780 to 169.356 um
   * - South
     - ``scan_*``, ``test_mode`` (18)
     - 57.612 to 73.548 um
     - 56.076 to 71.820 um

The hand-off constraints come for both modes at 1 GHz and each corner:
``mcd_func_1g_compact_<corner>.sdc`` and ``mcd_shift_1g_<corner>.sdc``. The functional file is
release 2.0's at 1 GHz with one change: the budgets of ``scan_in[7]`` and ``scan_out[7]``
(the fabric chain) are restated at exactly half the fabric period, 1176.45 ps, where release
2.0's files give 1176 ps. The 850 MHz constraints are not shipped with release 3.0, since its
layout is signed off at 1 GHz only.

What does not change: the function and registers, the port cycles, the pins' edges, layers,
shapes and order, the constraints and port budgets (530 ps on the vertex stream, 470 ps on the
trapezoid stream, 1,180 ps on the AHB-Lite slave), the scan chains and the minimum reset
times of release 2.0 at 1 GHz (``rst_core_n`` low for 19 core cycles, 18.8 ns, and
``ahb_hresetn`` for 6 fabric cycles).

The power is that of release 2.0 within 1%: of the 63.8 mW the SRAMs take 50.8 mW (8 times
the assumed 3.53 mW, and what the timer gives their view), and the standard cells draw
slightly less over 2.2% less wire. The block's drop of 1.70% on ``VDD`` leaves 0.30% of the 2%
for the die's grid above the straps. Its worst node is a clock buffer in the chain store's
channel, and the worst ``VSS`` node an SRAM of the chain store.

``make compact-extraction-compare`` on the layout of release 3.0 (run 19) times the
functional mode at each corner on the flow's extraction, which the hand-off SPEF and Liberty
views carry, and on sign-off's. Sign-off's slack less the flow's is, in ps:

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - Clock
     - Check
     - SS
     - TT
     - FF
   * - ``clk_core``
     - Setup
     - +8.9
     - +0.9
     - +1.0
   * - ``clk_core``
     - Hold
     - -0.2
     - -0.4
     - -0.2
   * - ``clk_fabric``
     - Setup
     - +11.0
     - +7.3
     - +4.5
   * - ``clk_fabric``
     - Hold
     - -1.8
     - -0.2
     - -0.2

The hand-off views of release 3.0 are therefore pessimistic for setup by up to 11.0 ps and
optimistic for hold by up to 1.8 ps. On sign-off's parasitics the same script timed the worst
setup slack at SS 5.4 ps below the sign-off report (73.6 against 79.0 ps) and matched it
within 1.1 ps elsewhere. Release 2.0 matched within 1.1 ps at every corner, and the cause of
the difference was not found.

The sign-off run of release 3.0 (run 19) ran the kit's DRC deck on 58 of the 288 windows of
the die (18 columns by 16 rows of 9.5 x 9.5 um). ``make compact-drc-draws`` then drew it twice
more on the same layout (``--seed`` 2 and 3, both passed with no judged marker). Only these
two ran, beside the release run, within the time of this release. The three draws covered 131 windows.
Never drawn: 57 windows half or more over an SRAM, 30 partly over one, 23 standard-cell windows
on the die's edge and 47 inside the die. ``make compact-drc-windows`` lists them.

Release 2.0
-----------

Release 2.0 lets a copy run its core at 1 GHz. It holds release 1.1's function, registers and
ports on a layout built for a ``clk_core`` period of 1.000 ns, and the same layout is signed
off with the 850 MHz constraints too, so one GDS serves both grades. Its abstract equals
release 1.0's byte for byte: the pins, their order, shapes and layers, the outline and the
supply pins are those of releases 1.0 and 1.1, and it drops into the same slots.

What changes for you:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.1
     - Release 2.0
   * - ``clk_core``
     - 850 MHz
     - 1 GHz, or 850 MHz
   * - Setup slack of ``clk_core`` at SS
     - +114.2 ps at 850 MHz
     - +71.1 ps at 1 GHz, +247.6 ps at 850 MHz
   * - Smallest hold slack (``clk_core``, FF, scan shift)
     - +11.3 ps
     - +8.6 ps
   * - Insertion delay of ``clk_core`` at SS, latest pin
     - 255 ps
     - 281.5 ps
   * - Power on the reference workload at TT (estimate)
     - 54.5 mW at 850 MHz
     - 64.2 mW at 1 GHz, 54.8 mW at 850 MHz
   * - Leakage at TT (estimate)
     - 
     - 1.16 mW, of which 1.03 mW is the SRAM views'
   * - Static IR drop of the block (estimate)
     - 1.55%
     - 1.82% at 1 GHz, 1.55% at 850 MHz
   * - Scan chains 0 to 6 on ``clk_core``
     - 1,584 (4 chains), 1,585, 1,586, 1,583
     - 1,585 (6 chains), 1,580
   * - Scan chain 7 on ``clk_fabric``
     - 381
     - 381
   * - Placed cells, SLVT share
     - 71,184, 5.8%
     - 72,861, 9.6%

The hand-off constraints come for each grade, mode and corner: ``mcd_func_<corner>.sdc`` and
``mcd_shift_<corner>.sdc`` for 850 MHz, and ``mcd_func_1g_<corner>.sdc`` and
``mcd_shift_1g_<corner>.sdc`` for 1 GHz. They differ only in the core period and in what
follows from it: the crossing and reset bounds of one core period, the bound of half a period
on the core reset and copy toggle wires, and the input and output budgets of the core scan
ports, which are half a period. The Liberty views, the netlist, the SPEF and the clock balance
table are one set for both grades, since the Liberty arcs do not depend on the period.

What does not change: the ports, pins, outline and supply pins, the registers and their
function, the port budgets outside the block (530 ps on the vertex stream, 470 ps on the
trapezoid stream, 1,180 ps on the AHB-Lite slave), and the minimum reset times at both
grades. ``rst_core_n`` must be low for the larger of 16 ``clk_core`` and 8 ``clk_fabric``
cycles, 18.8 ns at both grades, which is 16 core cycles at 850 MHz and 19 at 1 GHz.
``ahb_hresetn`` must be low for 6 ``clk_fabric`` cycles (14.1 ns).

The power rises with the clock: at 1 GHz every term that switches grows by 1000/850, and of
the 64.2 mW the SRAMs take 50.8 mW (8 times the assumed 3.53 mW, and what the timer gives
their view). Of the 1.16 mW of leakage, the SRAM views give 1.03 mW and the standard cells
0.13 mW, most of it from the SLVT cells. The block's drop of 1.82% leaves 0.18% of the 2% for
the die's grid above the straps at 1 GHz.

``make extraction-compare`` on the layout of release 2.0 (run 17) times the functional mode
with the 1 GHz constraints at each corner on the flow's extraction, which the hand-off SPEF and
Liberty views carry, and on sign-off's. Sign-off's slack less the flow's is, in ps:

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - Clock
     - Check
     - SS
     - TT
     - FF
   * - ``clk_core``
     - Setup
     - +8.0
     - +2.8
     - +2.2
   * - ``clk_core``
     - Hold
     - -0.4
     - -0.3
     - -0.2
   * - ``clk_fabric``
     - Setup
     - +5.7
     - +3.7
     - +2.4
   * - ``clk_fabric``
     - Hold
     - -0.3
     - -0.4
     - -0.1

The hand-off views of release 2.0 are therefore pessimistic for setup by up to 8.0 ps and
optimistic for hold by up to 0.4 ps, as for release 1.1 (see Parasitics). On sign-off's
parasitics the same script matched the sign-off report's worst slack within 1.1 ps at every
corner.

The sign-off runs of release 2.0 (run 17, both grades) ran the kit's DRC deck on the same 64
of the 320 windows of the die (20 columns by 16 rows of 9.5 x 10.0 um). ``make drc-draws``
then drew the deck eight more times on the same layout (``--seed`` 2 to 9, each run passed
with no judged marker). The nine draws together covered 213 windows. Never drawn: 56 windows
half or more over an SRAM, 8 partly over one, 20 standard-cell windows on the die's edge and
23 inside the die (columns and rows 10,1 18,1 6,2 10,2 18,2 18,3 18,4 6,5 2,6 1,10 6,10 5,11
6,11 6,12 7,12 1,13 2,13 7,13 1,14 2,14 5,14 7,14 18,14). The deck draws its windows at
random, and the last four draws added 13, 8, 5 and 13 new ones. ``make drc-windows`` lists them.

Release 1.1
-----------

ECO 1 gives software an interrupt when the channel has finished its work, so that it need
not poll ``STATUS.BUSY`` in each of the 16 copies. The change is made on release 1.0's routed
database: nine cells are removed, 106 are added beside the register bank and the crossing
unit, and no other cell moves.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Register bit
     - Change
   * - ``STATUS[4] DONE``
     - New. Sticky, set when the channel goes idle after work, cleared by writing 1 and by
       ``ahb_hresetn``. A read that shows it set also shows complete counters.
   * - ``IRQ_EN[4]``
     - New. Enables ``DONE`` into ``ahb_irq``, like bits 3:0. Bits 31:5 read as zero.

``STATUS[4]`` and ``IRQ_EN[4]`` were reserved in release 1.0, and software must write reserved
bits as zero. A driver of release 1.0 that wrote 0xFFFFFFFF to ``IRQ_EN`` to enable every
interrupt gets, on release 1.1, a level interrupt from ``DONE`` that its handler never
clears. A driver that writes 0xF keeps the interrupt behaviour of release 1.0. The timing of
``DONE`` and its outcomes around either reset are in the interface description (Interface of
mcd, sections Idle notice and Requests that meet).

The ports, the pin shapes and their order, the die and core outline, the supply pins and the
placement of every cell of release 1.0 that the ECO kept are unchanged, so the die level
places release 1.1 where it placed release 1.0. The ECO's seven new flops are on the scan
chains of their clocks, which makes chains 4, 5 and 7 longer (see Test). The timing views,
netlist, parasitics and constraints are written again from the ECO's layout.

Views
-----

``make views`` writes the hand-off views of the routed block, and ``make release`` copies
them, after a sign-off with the release bars, into ``build/release/mcd-1.0-<commit>`` with
a ``RELEASE`` file (version, commit, sign-off verdict) and their checksums. For release 1.1,
``make release-eco1`` in a checkout of its commit does the same from the ECO's layout into
``build/release/mcd-1.1-<commit>``.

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
   * - ``mcd_func_<corner>.sdc``, ``mcd_shift_<corner>.sdc``
     - Constraints of the functional and the scan shift mode at each corner (slow, typical,
       fast), written from the final layout with every figure resolved
   * - ``mcd_clock_balance.txt``
     - Clock insertion delays at each corner (see Clock balancing)
   * - ``signoff_report.json``
     - The sign-off report of the release

The constraints in ``constraints/`` are the source. They take the port budgets from the
block's own clock arrivals when they are read, through a script of the sign-off
installation, so they are not handed off. The hand-off constraints hold the same clocks,
uncertainties, case analysis, drivers, loads, derates and exceptions with their reasons, and
each port delay as the number that sign-off used at that corner: the budget plus the clock
arrival at the reference register for an input, and the budget less that arrival for an
output. They contain SDC commands only. ``make views-check`` reads the constraints, the LEF,
the three Liberty views, the netlist and the parasitics back in a bare OpenSTA and OpenROAD
session with only the kit's cells, and fails on an unknown command, an object that is not
found, a loaded net without parasitics, a pin on which LEF, Liberty and netlist disagree, or
a missing file. ``make views-check-test`` shows it failing on six damaged copies. On the
layout of run 08 the read-back gave the functional setup slack at SS as +106.6 ps, 7.6 ps
below sign-off's figure, because the views carry the flow's extraction and sign-off
extracts its own.

Parasitics
----------

The hand-off SPEF and the three Liberty views carry the flow's own extraction of the final
layout, while sign-off extracts the layout again and times the block on its own parasitics.
``make extraction-compare`` times the final layout in the functional mode at each corner on
both, and the worst slack of each clock on sign-off's parasitics less that on the flow's is,
for release 1.1 (run 13), in ps:

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - Clock
     - Check
     - SS
     - TT
     - FF
   * - ``clk_core``
     - Setup
     - +7.6
     - +1.9
     - +1.0
   * - ``clk_core``
     - Hold
     - -0.1
     - -0.4
     - -0.2
   * - ``clk_fabric``
     - Setup
     - +11.0
     - +7.5
     - +5.2
   * - ``clk_fabric``
     - Hold
     - -0.3
     - -0.2
     - +0.1

The flow's extraction gives the nets about 8% more capacitance than sign-off's and puts more
of it to ground, and sign-off gives each via cut the resistance of the kit's RC table, which
the flow's extraction leaves out. The hand-off views are therefore pessimistic for setup by up
to 11.0 ps and optimistic for hold by up to 0.4 ps. Take sign-off's extraction as the
reference, because the block was signed off on it. When you time the block from the hand-off
netlist and SPEF, take 0.4 ps off its hold slack. On sign-off's parasitics the same script
matches the worst slack of the sign-off report within 1.5 ps at every corner. Neither
extraction was correlated against a field solver. Release 1.0 (run 11) showed the same
differences within 4 ps.

Placement and supplies
----------------------

The die is 190.08 x 159.84 um. Its pins are on M4 (west and east) and M5 (north and south):
the vertex stream, ``clk_core`` and ``rst_core_n`` on the west edge, the trapezoid stream on
the east edge, the AHB-Lite slave, ``ahb_irq`` and ``clk_fabric`` on the north edge, and the
scan and test pins on the south edge. The eight SRAMs stand along the south edge. Signals use
M1 to M7 only, so the die level can route over the block on M8 and M9 where it keeps clear
of the supply straps.

``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide at a pitch of 10.8 um. The
specification's limit of 2% static drop on each rail covers the die and the block together,
so the die's grid must keep its own drop to each copy's M9 straps within what the block
leaves (see Drop budget of the die).

The block draws 54.5 mW on the reference workload at the typical corner. The SRAMs account
for 43.4 mW of it, in two parts. 24.0 mW is the 3 mW for each of the eight SRAMs that the
specification assumes, which the sign-off adds because the platform's SRAM model carries no
real power. 19.4 mW is what the timer gives the SRAM instances from their Liberty view:
18.3 mW of internal power at their pins, 1.0 mW of leakage and under 0.01 mW on their output
nets. Both parts are estimates. The standard cells draw the remaining 11.1 mW, of which the
clock tree takes 3.2 mW.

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
     - Insertion delay at SS of 255 ps to the latest clock pin, and a mean arrival of
       237 ps at the port registers, from which the port budgets count. The limit of 350 ps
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
``vtx_ready`` and ``trap_valid``. The worst slack of each clock is given in the README.

Clock balancing
---------------

The die level balances the ``clk_core`` pin of each copy against the decompressor and the
rasterizer. ``make views`` tabulates the insertion delay from each clock port to the
register and SRAM clock pins at every corner, in the functional mode with the final
parasitics. Earliest is the least early arrival, latest the greatest late arrival, and mean
the mean of the midpoints between early and late arrival (ps, run 10):

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 12 14 14 14

   * - Clock
     - Sinks
     - Corner
     - Pins
     - Earliest
     - Mean
     - Latest
   * - ``clk_core``
     - flops
     - SS
     - 11,101
     - 193.7
     - 219.5
     - 255.0
   * - ``clk_core``
     - SRAMs
     - SS
     - 8
     - 208.7
     - 231.5
     - 255.0
   * - ``clk_fabric``
     - flops
     - SS
     - 385
     - 72.5
     - 81.0
     - 89.5
   * - ``clk_core``
     - flops
     - TT
     - 11,101
     - 142.1
     - 162.3
     - 187.7
   * - ``clk_core``
     - SRAMs
     - TT
     - 8
     - 152.2
     - 169.2
     - 187.7
   * - ``clk_fabric``
     - flops
     - TT
     - 385
     - 53.7
     - 60.0
     - 66.5
   * - ``clk_core``
     - flops
     - FF
     - 11,101
     - 112.9
     - 130.7
     - 153.0
   * - ``clk_core``
     - SRAMs
     - FF
     - 8
     - 120.6
     - 134.5
     - 150.8
   * - ``clk_fabric``
     - flops
     - FF
     - 385
     - 42.8
     - 48.0
     - 53.5

The SRAM arrivals at SS are estimates, since the SRAM clock pins load the tree through the
typical-only view.

The Liberty views carry the tree inside their arcs. The clock-to-output arcs of the outputs
and the setup and hold constraints of the inputs already include the insertion delay, so
a die-level timer must not add latency for the block a second time: the network latency at a
copy's ``clk_core`` pin is zero there. Each clock pin also carries ``min_clock_tree_path``
and ``max_clock_tree_path`` tables against the input slew (at SS, 177 to 209 ps and 215 to
247 ps on ``clk_core``). These are for the die's tree builder, which balances the block's
clock pin against the other sinks with them. The hand-off constraints give the port delays
at each corner against the ideal clock edge at the port, so the block's netlist and
parasitics time the same way without its tree being known.

Resets
------

``rst_core_n`` may be asserted and released at any time. Both edges are synchronized inside
the block, so ``vtx_ready`` and ``trap_valid`` fall and rise only on ``clk_core`` edges. Hold
it low for at least the larger of 16 ``clk_core`` cycles and 8 ``clk_fabric`` cycles, which is
18.8 ns (16 core cycles at 850 MHz, 19 at 1 GHz). ``ahb_hresetn`` must be released synchronously to
``clk_fabric``, as AHB-Lite requires, and held low for at least 6 ``clk_fabric`` cycles. Both
clocks must run during either reset. A reset of one domain leaves the other running, and the
AHB-Lite slave answers during a core reset.

Test
----

The block has eight scan chains. In release 1.0, chains 0 to 6 run on ``clk_core`` with
1,584 flops each (chain 6 has 1,583), and chain 7 runs on ``clk_fabric`` with 377 flops. In
release 1.1, chain 4 has 1,585 flops, chain 5 has 1,586 and chain 7 has 381, and the others
are unchanged. The two flops of the
reset synchronizer and the synchronizer flops of the crossings are not on a chain. With
``test_mode`` high the reset synchronizer passes ``rst_core_n`` after one flop, so the tester
drives it in step with ``clk_core``. ``scan_en`` holds the SRAMs' chip enables low and opens
every clock gate. ``scan_out`` is low while ``test_mode`` is low.

Hand-off checklist
------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - The die level receives
     - The die level provides
   * - ``mcd.gds``, with the SRAMs as abstracts to be merged
     - Supply straps over the block's M9 ``VDD`` and ``VSS`` pins, and a grid whose drop
       above them stays within the die's share of the 2% for the release and grade (table of
       section Drop budget of the die)
   * - ``mcd.lef``
     - The fakeram_256x64 layout for the eight SRAM abstracts
   * - ``mcd_slow.lib``, ``mcd_typical.lib``, ``mcd_fast.lib``
     - Port timing within the budgets: 530 ps outside the block on the vertex stream,
       470 ps on the trapezoid stream and 1,180 ps on the AHB-Lite slave, counted from the
       mean arrival at the port registers, with drivers no weaker than BUFx4 and loads of
       5 fF or less
   * - ``mcd.v`` (with the scan chains) and ``mcd.spef``
     - ``clk_core`` at 850 MHz balanced against the decompressor and the rasterizer, and
       ``clk_fabric`` at 425 MHz, asynchronous to it
   * - ``mcd_func_<corner>.sdc`` and ``mcd_shift_<corner>.sdc`` at SS, TT and FF
     - Scan and test control: ``test_mode``, ``scan_en``, ``scan_in[7:0]`` and
       ``scan_out[7:0]`` from the tester, shifted at 100 MHz
   * - ``mcd_clock_balance.txt``
     - Reset sequence: ``rst_core_n`` low for at least the larger of 16 ``clk_core`` and
       8 ``clk_fabric`` cycles (18.8 ns, which is 16 core cycles at 850 MHz and 19 at 1 GHz), and
       ``ahb_hresetn`` low for at least 6 ``clk_fabric`` cycles and released synchronously,
       with both clocks running
   * - ``signoff_report.json``, the sign-off report of the release
     - ``vtx_data[127:93]`` driven to any value and ``trap_data[255:217]`` left unread, as
       the interface description reserves them

What is not checked
-------------------

No die-level design has used the views yet. Timing of the SRAM paths rests on the
typical-only view with a 10% derate, and the SRAM power on the assumed 3 mW for each SRAM.
The read-back of the views checks that they are complete and agree with one another, not
that the die-level timing closes.
