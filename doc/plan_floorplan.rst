Floorplan, power grid and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block is a rectangle with the eight SRAMs along its south edge in two clusters, the
logic above and between them, and its pins on the edges that face the neighbouring blocks.
The layout stages in ``flow/`` place every object by query, from the settings in
``flow/settings.tcl``, so the same scripts follow the netlist as it changes. The figures
below come from the synthesis of the full RTL with ``MERGE_WAYS`` at 4.

Outline
^^^^^^^

The core is sized from the measured cell area at the starting utilization of 54%, with
every flop counted as the larger scan flop that replaces it. The width is 1.2 times the
height, inside the allowed aspect ratio of 1:1 to 1.5:1, and both are rounded up to
2.16 um, which is a whole number of rows (0.27 um) and of M4 tracks (0.048 um).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Note
   * - Standard cells, scan flops counted
     - 9,778 um2
     - 61,730 cells
   * - SRAMs
     - 5,618 um2
     - 8 x 16.72 x 42 um
   * - Core (cells and SRAMs / 0.54, rounded)
     - 185.76 x 155.52 um
     - 53.3% used
   * - Die (2.16 um margin on each side)
     - 190.08 x 159.84 um
     - aspect 1.19

The outline was fixed at RTL freeze (commit e654dcd) from this synthesis, by setting
``FLOW_CORE_SIZE`` (width and height of the core in um) in ``flow/flow.mk``. The die is then
190.08 x 159.84 um, or 30,382.39 um2, with an aspect ratio of 1.19. Later syntheses of the
same RTL keep this outline, and ``signoff/mcd.toml`` holds the die area to it. Clearing
``FLOW_CORE_SIZE`` sizes the core from the netlist again.

SRAM clusters
^^^^^^^^^^^^^

Each cluster has two columns and two rows of SRAMs, flush with the south core edge, the
rows 2.16 um apart (see Routing). The SRAM's pins are all on one long side on M4, so the
west column is mirrored (``MY``) and the east column is upright (``R0``), which turns both
pin sides to the channel between them.
The channel holds the bank select and the read registers. The two SRAMs of one row form the
pair that moves in one cycle (the two banks of a chain-store half, or of a sort-buffer
side).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Cluster
     - West edge
     - Neighbours
   * - Sort buffer
     - 0 um (core)
     - Merge sorter above it, ingest at the west pins
   * - Chain store
     - 73.44 um (core)
     - Active table and event queue above it, at the block's centre

Every SRAM has a hard keep-out of 2 um, and the rows under it are cut with the same halo.
The gaps are chosen so that rows beside an SRAM stay long enough to get taps, which the
placer leaves out of rows under 14 um.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Space
     - Width
     - Rows after halos
   * - Channel inside a cluster
     - 20 um
     - 16 um
   * - Gap between the clusters
     - 20 um
     - 16 um
   * - East of the chain store cluster
     - 58.9 um
     - 56.9 um
   * - Above the clusters
     - 69.4 um high
     - 67.4 um high, full width

Pins
^^^^

Pins are placed on M4 (west and east edges) and M5 (north and south edges). Release 1.0
placed them within the spans below. Since then every layout puts each pin exactly where
release 1.0 has it, so that a later layout and a speed grade fit the same slot of the die.
The floorplan reads the places from a pin table (``flow/pins.tsv``), which
``make pin-table`` writes from release 1.0's abstract, and stops on a port that the table
leaves out or a row that names no port. The abstract of a layout built so equals release
1.0's byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Edge
     - Ports
     - Span
   * - West
     - ``clk_core``, ``rst_core_n``
     - Within 2 um of the middle of the edge
   * - West
     - ``vtx_*``
     - Above the sort buffer cluster
   * - East
     - ``trap_*``
     - Whole edge
   * - North
     - ``ahb_*``, ``clk_fabric``
     - Whole edge
   * - South
     - ``scan_*``, ``test_mode``
     - Between the two clusters, where no SRAM lies under their wires

``make abstract-check`` compares the built abstract with release 1.0's, which a table
(``flow/abstract.tsv``) holds statement by statement: every pin in file order with its
direction, use and the layer and rectangle of each port, the supply pins, the header, the
outline and the obstructions. An abstract with the table's SHA-256 passes. Any other
abstract fails on a difference of a pin's name, order, direction, use, layer or rectangle,
of the supply pins or of the outline, and passes with a note if only its obstructions
differ. ``make signoff`` and ``make release`` run the check with its failure test, so a
moved pin stops both. You can write the table again from a released abstract with
``make abstract-table ABSTRACT_TABLE_LEF=<path to mcd.lef>``.

Power grid
^^^^^^^^^^

The grid is built in ``flow/pdn.tcl``. M1 and M2 carry the rails, M5 to M7 carry sparse
straps that leave most tracks to signals, and M8 and M9, which carry no signals, carry wide
straps. The block's supply pins are its M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Width
     - Pitch
     - Joined to
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - Each other and M5
   * - M5
     - 0.12 um
     - 10.8 um
     - M6
   * - M6
     - 0.288 um
     - 10.8 um
     - M7, with a cut pitch of 0.078 um
   * - M7
     - 0.544 um
     - 21.6 um
     - M8
   * - M8, M9
     - 1.6 um
     - 10.8 um
     - Each other, with a cut pitch of 0.114 um
   * - M5 over each SRAM
     - 0.12 um
     - 2.16 um
     - The SRAM's M4 supply pins and the M6 straps

The wider cut pitches between M6 and M7 and between M8 and M9 keep the via arrays within the
deck's via spacing. The floorplan stage stops if ``check_power_grid`` finds a tap, an end cap
or an SRAM off either net. The static drop limit is 2% per rail with 3 mW for each SRAM.

Clock tree
^^^^^^^^^^

The core clock enters at the middle of the west edge. The tree is built in ``flow/cts.tcl``
of LVT buffers (``BUFx4f`` to ``BUFx16f``) with a skew bound of 25 ps. The clock gates of the
RTL (one per active-table entry, per event-queue entry, per merge node and per emitter entry,
75 in all) stay in the tree, and the builder balances the gated branches against the free
ones. Clock wires are estimated with the resistance of M5, which is 19 ohm/um against the
platform's default of 51, and are routed on M5 to M7. Every clock net above the leaves is
routed at double spacing. Double width can't be drawn there, because the width tables of M5
to M7 go straight from 24 nm to 120 nm.

The SRAM clock pins are taken off the clock before the tree is built, so that the builder
does not give the SRAMs a tree of their own. Afterwards each SRAM gets a copy of the ungated
leaf buffer that stands nearest to its pin. The copy is placed beside the pin and fed from
the same net as that leaf buffer, so the SRAM is clocked with the flops that it feeds. Hung
straight on the leaf net, its 25 fF pin and up to 37 um of wire slowed the leaf's flops to
120 ps of clock slew at the typical corner, against the limit of 60 ps.

A hand-placed trunk of two ``BUFx16f`` buffers from the port to the centre of the core was
tried and is off (``clock_trunk_buffers`` is 0). The tree builder then has to be given the
trunk's last net and every gated net, and it does not balance the gated branches against the
rest.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After the tree, before routing
     - Trunk of two buffers
     - Tree from the port
   * - Latest clock pin, slow corner
     - 447.5 ps (emitter)
     - 340.9 ps (SRAM)
   * - Worst hold before repair
     - -145.8 ps
     - -24.2 ps
   * - Cells after repair
     - 75,112
     - 70,502

After the tree, the constraints are read again with ``clock_tree_built`` set, so that the
port budgets count from the mean clock arrival, and setup and hold are repaired at the slow
and fast corners together, setup to a margin of 60 ps and hold to 5 ps. Placement repairs
setup to the same 60 ps with ideal clocks, so that the tree starts from a placement with room
for its skew, and global routing repairs to it once more. Repair to 0 ps left the final
slack to whatever the last pass happened to leave, between +29 and +62 ps on the same
netlist (run record Setup margin). Hold is then repaired once more under
the scan shift constraints (``flow/hold_shift.tcl``), with a margin of 15 ps, in a session of
its own. The functional constraints have no hold check on ``rst_core_n``, so the first
repair alone leaves the shift-mode path into the reset synchronizer short.

The insertion delay must stay within 350 ps at the slow corner. ``make clock-check``
measures the late arrival at every register and SRAM clock pin of ``clk_core`` on the final
layout with extracted parasitics, and the spread of the registers at the vertex and
trapezoid ports about their mean.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Final layout of run 10, slow corner
     - Value
   * - Core clock insertion delay, earliest to latest pin
     - 227.8 to 255.0 ps
   * - Port registers about their mean (237.0 ps)
     - -7.0 to +9.5 ps
   * - Worst clock pin slew, typical corner (sign-off figure)
     - 32.0 ps

Threshold voltages and area
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both grades have the same outline, fixed at RTL freeze, and a starting utilization of 54%.
The design fills 53.3% of the core at the floorplan after synthesis for 850 MHz and 53.5%
after synthesis for 1 GHz, which leaves about 130 um2 below the limit. The faster grade
therefore closes by choosing threshold flavours first, because a swap keeps the cell's
footprint, and by restructuring or upsizing only where a swap is not enough. Each layout
attempt reports its utilization at the floorplan (``make utilization-check``).

The three flavours have the same footprints and pins. At SS a LVT cell is about 20% faster
than its RVT twin and a SLVT cell about 30% (``NAND2x1``), and the leakage grows far faster:

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 32

   * - Flavour
     - Cells (run 16)
     - Leakage at TT on the workload
     - Leakage per cell
   * - RVT
     - 57,592 (79.0%)
     - 0.007 mW
     - 0.13 nW
   * - LVT
     - 8,257 (11.3%)
     - 0.012 mW
     - 1.4 nW
   * - SLVT
     - 7,012 (9.6%)
     - 0.110 mW
     - 15.7 nW

The flavours are used as follows:

* Synthesis maps the RTL against the grade's period with all three flavours at SS, and
  chooses RVT wherever a path has room, which is 84% of the cells after synthesis for 1 GHz.
* The clock tree is built of LVT buffers at both grades, for its insertion delay and slew.
* Repair at placement, after the tree, at global routing and in the post-route ECO swaps a
  cell on a failing path to LVT before SLVT, and sizes it only after that. The paths that
  take them are the deep cones of the sweep (the comparator, the active table's relation
  bits, the event queue) and of the merge sorter, whose worst paths are more than half LVT
  and SLVT pins at run 16.
* SLVT may stand anywhere repair puts it. Its share is counted over every standard cell of
  the block except taps, end caps and fill (``make vt-check``), and must stay within the
  specification's 32%. The plan budgets 12%, which the 850 MHz layouts (5.8%) and the first
  1 GHz layout (9.6%) keep.

SLVT dominates the leakage of the standard cells: at run 16 it gives 85% of their 0.13 mW at
TT, and each further 1% of the block in SLVT adds about 0.011 mW at TT, or roughly seven
times that at SS. At the limit of 32% the standard cells would leak about 0.4 mW at TT,
which is small against the 1.0 mW that the SRAM views give and the block's total power.

Routing
^^^^^^^

Signals are routed on M2 to M7 and the clock on M5 to M7. Global routing keeps back part of
each layer's capacity for the detailed router (``route_adjustments`` in
``flow/settings.tcl``): 30% on M2, 20% on M3, 15% on M4 and M5 and 10% on M6 and M7. The
route is repaired for setup and hold on the global routes and routed again incrementally.
Detailed routing starts only when no gcell edge is over its full capacity and timing is met
on the global routes. The technology sets no antenna rules, so ``check_antennas`` is run as
a record only and no diodes are inserted.

The rows of SRAMs in each cluster stand 2.16 um apart. Where they abutted, the top M4 pin of
each lower SRAM could not be reached without breaking the spacing to the SRAM above it, and
the router ended with eight violations. The gap is a whole number of rows and of M4 tracks,
so the pins of the upper SRAMs stay on their tracks.

Post-route ECO
^^^^^^^^^^^^^^

``flow/eco.tcl`` runs between detailed routing and finish. It extracts the routed wires and
times the functional and shift constraints at the slow and fast corners. Only when a slack
misses or a pin breaks a slew or capacitance limit does it repair, legalize the new and
resized cells with every other cell locked, route the changed nets again and extract once
more. Setup is repaired to a margin of 10 ps, because the new routes come out a little
longer than the estimates that repair works from. On the folded design's routed layout a
planted miss of 44 ps ended at -0.2 ps with no margin, and at +10.0 ps with it. It stops if
the router leaves a violation or a figure ends worse than it started. On
the signed-off layout it has nothing to repair and passes the routed database on unchanged.
``make eco-test`` plants a setup miss and a shift hold miss on a copy to show it at work.
It first times the copy as the stage does (``flow/eco_slack.tcl``), then shortens the core
period by the worst setup slack of ``clk_core`` plus 20 ps and raises the hold uncertainty
of ``clk_core`` in scan shift by its worst hold slack at FF plus 10 ps. The misses are
therefore 20 ps and 10 ps on any layout and at either grade's constraints, and the stage's
report must show them before repair and none after. The stage is meant for the last misses
after routing, and on the 1 GHz layout that is about what it can close: a planted 40 ps ended
at -10.7 ps, because repair stopped once further swaps and sizes cost more area than they
gained, and the new routes gave back about 10 ps.

Finish and hand-off views
^^^^^^^^^^^^^^^^^^^^^^^^^

``flow/finish.tcl`` fills every row with the fill cell of its neighbours' threshold
flavour, joins the new cells to the supplies and writes the final database, DEF and netlist
before extraction. It then extracts the parasitics and times both corners on them.
``flow/gds_merge.py`` streams the DEF to GDS with KLayout and the platform's layer map,
puts in each standard cell's drawn layout, and fails if any cell but the SRAM lacks one.
The SRAM has no drawn view in the platform and stays its LEF abstract.

``make views`` writes the hand-off views to ``build/flow/views``: the GDS, an abstract LEF,
the netlist, the SPEF, a Liberty view of each corner (slow, typical and fast), constraints of
each mode at each corner with the port delays resolved to numbers, and the table of clock
insertion delays. Each Liberty view is written in a session that loads only its own corner,
from the functional constraints without ``set_driving_cell``, which would otherwise be
counted into every arc. ``make views-check`` reads the views back in a bare timer.

Scan
^^^^

After the floorplan, every ``DFFHQN`` flop is rebuilt as the ``SDFH`` flop of the same
drive and threshold, with its scan enable on ``scan_en``. The flops of the two crossing
synchronizers and of the reset synchronizer (14 in all) keep their plain cells and stay off
the chains. After global placement the scan flops are stitched by location, in a
serpentine over bands of 10.8 um, into eight chains. ``SDFH`` has only an inverted output,
so each link inverts.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Flops
   * - 0 to 5
     - ``clk_core``
     - 1,586 each
   * - 6
     - ``clk_core``
     - 1,581
   * - 7
     - ``clk_fabric``
     - 381

Each chain leaves through an AND cell with ``test_mode``, so ``scan_out`` is low in the
functional mode. No chain crosses a clock.

Checks
^^^^^^

``make flow-check`` runs ``flow/check_floorplan.tcl`` on the placed database and holds it
and the settings to the rules above: utilization, the 2 um keep-outs, pin edges, SRAM
orientations and channel widths, rows of 14 um or more, eight chains each on one clock, and
signal and clock layers no higher than M7. ``make flow-check-test`` feeds it a channel of
12 um and a signal layer of M8 and expects it to fail.

``make target-checks`` holds the final layout to the targets that sign-off does not measure,
and ``make target-checks-test`` feeds each check an input that must fail.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Check
     - Target
     - Wrong input in the test
   * - ``clock-check``
     - Insertion delay of ``clk_core`` at most 350 ps at the slow corner
     - A limit of 100 ps
   * - ``vt-check``
     - At most 32% of the logic cells are SLVT
     - A limit of 1%
   * - ``utilization-check``
     - Starting utilization of the floorplan from 52.5% to 54%
     - The final database in place of the floorplan

Compact outline
^^^^^^^^^^^^^^^

The compact derivative is the 1 GHz grade of the block on a smaller outline, for a die
revision that packs its 16 channel slots tighter. It has release 2.0's netlist, constraints,
clocks, modes and registers and is built from the same synthesis, with its own floorplan and
layout in ``build/flow-compact`` (``flow/compact.mk``, settings in
``flow/settings_compact.tcl``). The floorplan and grid scripts are those of release 2.0, and
the layout, sign-off and hand-off views take the 1 GHz grade's constraint files.
Every target of the 1 GHz grade applies to it. The specification's limits add a die of at most
25,825 um2 (85% of release 2.0's 30,382.39 um2), an aspect ratio of 1:1 to 1.5:1, a starting
utilization of 63.0% to 64.0%, and release 1.0's signal pins with their edges, layers, shapes
and order along each edge, at new places.

Figures named attempt A come from the first layout of the derivative, and run 19 is the
sign-off of the final layout (``make signoff-compact``). Release 2.0's come from its layout in
``build/flow`` and its sign-off run 17. Figures called estimates have not been measured on
any layout.

Core and die
""""""""""""

The 1 GHz synthesis measures 9,850.7 um2 of standard cells at the floorplan, every flop counted
as its scan flop, and 5,617.9 um2 of SRAMs (attempt A's floorplan log, the same as release
2.0's). At the requirements' 54% these need 28,646 um2 of core, which the cap can't hold, so
the derivative has its own window. The core is the largest that fits under the cap. Each side
is a multiple of 2.16 um as on release 2.0, the die adds the 2.16 um margin on each side, and
the die's aspect ratio must lie within 1.0 to 1.5. An enumeration of every such core gives
these as the largest:

.. list-table::
   :header-rows: 1
   :widths: 25 25 20 15 15

   * - Core
     - Die
     - Die area
     - Aspect
     - Utilization
   * - 166.32 x 146.88 um
     - 170.64 x 151.20 um
     - 25,800.77 um2
     - 1.129
     - 63.3%
   * - 179.28 x 136.08 um
     - 183.60 x 140.40 um
     - 25,777.44 um2
     - 1.308
     - 63.4%
   * - 168.48 x 144.72 um
     - 172.80 x 149.04 um
     - 25,754.11 um2
     - 1.159
     - 63.4%
   * - 187.92 x 129.60 um
     - 192.24 x 133.92 um
     - 25,744.78 um2
     - 1.436
     - 63.5%

The first row is the largest core (24,429.08 um2) and is the outline of the derivative:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Note
   * - Standard cells, scan flops counted
     - 9,850.7 um2
     - 1 GHz synthesis
   * - SRAMs
     - 5,617.9 um2
     - 8 x 16.72 x 42 um
   * - Core (largest under the cap)
     - 166.32 x 146.88 um
     - 63.3% used
   * - Die (2.16 um margin on each side)
     - 170.64 x 151.20 um
     - 25,800.77 um2, aspect 1.129

The core is fixed by ``COMPACT_CORE_SIZE`` in ``flow/compact.mk``, which the flow passes on as
``FLOW_CORE_SIZE``. The window of 63.0% to 64.0% leaves a later synthesis of the same RTL
room for 166 um2 more cell area or 78 um2 less. ``make compact-utilization-check`` holds the
floorplan to the window (63.3% on attempt A), and ``make utilization-window-test`` shows that
each outline's floorplan fails the other outline's window.

SRAM places
"""""""""""

The SRAMs are placed from the data flow, as on release 2.0. The vertex stream enters at the
west pins into ingest, which writes head records into the sort buffer and vertex records into
the chain store. The merge sorter reads the sort buffer, the sweep and its active table take the
sorted heads and read the chain store, and the emitter sends the trapezoids out at the east
pins. This gives the same order from west to east as before, so both clusters stay flush with
the south core edge in release 2.0's order, the sort buffer at the west core edge and the
chain store east of it.

The clusters keep their order and rows for three reasons:

* The scan and test pins stand on the south edge in the gap between the clusters, where no
  SRAM lies under their wires.
* The vertex pins stand on the west edge above the sort buffer cluster, next to ingest. The
  cluster keeps its height, so its halo still ends at 90.32 um and the pins keep their
  clearance above it.
* The chain store is written from the west by ingest and read from the east by the sweep.
  Standing between the sort side and the sweep, it keeps both paths short.

The widths of the channels and of the gap are set by the power grid. The core grid's M5
straps stand every 10.8 um from x = 2.46 um, and the grid cuts those that fall in an SRAM's
2 um halo, so a row between two SRAMs is fed only by the straps that lie inside it. With
release 2.0's channel and gap of 20 um, the rows of the gap had one strap, 9.7 um from their
west end, and the rows of the chain store's channel had one, 10.7 um from their east end. The
first compact layout (attempt A) placed its cells in those rows about a third denser than
release 2.0 did, and its static drop on ``VDD`` reached 2.06% at a clock buffer at the east
end of the chain store's channel (sign-off ``ir`` check on attempt A, 14.4 mV at
(109.67, 44.01) um). The channels are therefore 18.38 um and the gap 19.946 um, which puts two
straps in the rows of the gap and of the sort buffer's channel, so that no cell there is more
than 5.4 um of rail from a strap, and leaves no cell of the chain store's channel more than
7.4 um from its strap. Every SRAM origin stays on
the 0.054 um site grid.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Cluster
     - West edge
     - Neighbours
   * - Sort buffer
     - 0 um (core)
     - Merge sorter in its channel and in the gap, ingest at the vertex pins
   * - Chain store
     - 71.766 um (core)
     - Ingest to the west, the sweep and active table to the east and above

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Space
     - Release 2.0
     - Compact
     - Rows after halos
     - M5 straps in the rows (x, um)
   * - Channel of the sort buffer
     - 20 um
     - 18.38 um
     - 14.38 um
     - 24.06, 34.86
   * - Gap between the clusters
     - 20 um
     - 19.946 um
     - 15.946 um
     - 56.46, 67.26
   * - Channel of the chain store
     - 20 um
     - 18.38 um
     - 14.38 um
     - 99.66
   * - East of the chain store cluster
     - 58.9 um
     - 42.734 um
     - 40.734 um
     - 132.06 and every 10.8 um
   * - Above the clusters
     - 69.4 um high
     - 60.72 um high
     - 58.72 um high, full width
     - Every 10.8 um

Every row in a channel or the gap is 14 um or longer after the halos, so it gets its taps.
The smaller core takes its width out of the strip east of the chain store and its height out
of the band above the clusters. Both hold only standard cells.

The trapezoid bus leaves the emitter on 258 east pins (256 data bits, ``trap_valid`` and
``trap_ready``). On the compact die 180 of them lie above 90.32 um, beside the band above the
clusters, and 78 lie lower, beside the east strip (39 within 10 um of the south-east corner,
29 between 60 and 70 um and 10 between 80 and 90 um). The layouts place the emitter in the
north-east corner, so the upper bits have a short way to their pins, and the lower bits run
down the east strip. After the router's reserve the strip of attempt A had about 1,250
vertical tracks on M5 and M7 (release 2.0: about 1,870), of which the 78 bits take 6%; the
final strip is 3.3 um wider. The band above the clusters has about 1,930 horizontal tracks on
M4 and M6 (release 2.0: about 2,200), and the bus shares it with the sweep, the active table
and the register bank.

Each row of the sort buffer reads 128 bits (two SRAMs of 64 bits) into the read registers in
its channel. The merge sorter's leaves that take this data are placed in the channel and in
the gap, not above the cluster: on attempt A's placement 833 of the 1,044 leaf cells lay in
the channel and 211 in the gap, as on release 2.0. The read data therefore stays in the
channel on its vertical layers. Scaled from attempt A's 16 um of rows, the 14.38 um channel
has about 770 vertical tracks on M3, M5 and M7 after the router's reserve, for the 256 read
bits and the SRAMs' write data and address. The channel and the gap are where the cells are
densest. At attempt A's final layout the placed cells filled 68.8% of the channel's rows
(release 2.0: 61.7%) and 64.0% of the gap's (45.2%), and attempt A's tightest area of global
routing lay in the channel, at (39.9, 39.9) to (42.2, 42.2) um.

Placement density
"""""""""""""""""

The SRAMs and their halos take the same area on both outlines, so the rows left for standard
cells shrink by more than the core. The rows of release 2.0's floorplan sum to 21,728.4 um2
and those of the compact floorplan to 17,268.1 um2 (20.5% less, against 15.4% less core),
with either width of the channels. The cell area of each stage is its design area
(``reports/*.area.txt``) less the SRAMs, with taps included on both sides of the division.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Release 2.0 cells
     - Of free rows
     - Compact cells
     - Of free rows
   * - Floorplan
     - 9,976 um2
     - 45.9%
     - 9,962 um2
     - 57.7%
   * - Global placement
     - 10,431 um2
     - 48.0%
     - 10,420 um2
     - 60.3%
   * - After placement repair
     - 10,469 um2
     - 48.2%
     - 10,422 um2
     - 60.4%
   * - Final
     - 10,947 um2
     - 50.4%
     - 10,917 um2
     - 63.2%

The target density bounds how tightly the placer may pack any region. It must stay above the
average that the cells reach once repair has added its buffers, or the placer spreads the
cells evenly over every row and repair finds no whitespace near the paths that need it.
Release 2.0's 0.62 was 14 points above its density after placement repair and 12 above its
final density. On the compact rows 0.62 would lie at the density after placement repair and
below the final one. A higher target lets the densest regions pack tighter, and since the
router has the same tracks per um2 on both outlines, those regions set the congestion. The
target is 0.66 (``place_density``). With the spare cells added (see Spare cells), the free
rows are 60.7% full after placement repair and 63.6% at the end, 5.3 and 2.4 points below the
target. With the final channels, the congestion report after repair on the
global routes listed 12 gcell edges one track over the router's reserve at 0.68 (attempt B)
and two at 0.66. Each lies in a gcell column of a core M5 strap, whose via stacks take tracks
on the layers below.

The router's reserve on each layer is that of release 2.0 (see Routing). Global routing shows
what the denser rows cost and that the reserve still leaves room:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global routing
     - Release 2.0
     - Compact
   * - Overflow of the first routes
     - 4,122 tracks on 2,485 gcell edges
     - 6,958 tracks on 3,626 gcell edges
   * - Tightest area, of what detailed routing can fill
     - 113%
     - 113%
   * - Share of the die above 100%
     - 0.9%
     - 2.2%
   * - After repair on the global routes
     - No edge over the reserve
     - Two gcell edges one track over the reserve, none short of its full tracks
   * - Worst setup slack at SS, global routes after repair
     - +10.7 ps
     - +34.8 ps
   * - Detailed routing violations
     - 0
     - 0

Pin places
""""""""""

``make pin-table-compact`` writes the pin table of the compact die (``flow/pins_compact.tsv``)
and the spans that the checks hold (``flow/pin_spans_compact.tsv``) from release 1.0's table.
Each pin keeps its edge, layer and shape. Each group of pins is mapped linearly from its span
on release 1.0's die into its span on the compact die, where the span keeps release 1.0's
clearances to the ends of the edge, to the sort buffer cluster's halo and to the ends of the
gap. Clock and reset keep their offsets from the middle of the west edge.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 30 30

   * - Edge
     - Ports
     - Pins
     - Span on the compact die
     - Pins placed
   * - West
     - ``clk_core``, ``rst_core_n``
     - 2
     - 73.60 to 77.60 um, within 2 um of the middle
     - 77.484 and 77.580 um, 4.32 um lower than on release 1.0
   * - West
     - ``vtx_*``
     - 130
     - 90.32 to 151.20 um, above the sort buffer cluster's halo
     - 92.364 to 149.196 um, scale 0.868
   * - East
     - ``trap_*``
     - 258
     - Whole edge
     - 2.028 to 149.196 um, scale 0.945
   * - North
     - ``ahb_*``, ``clk_fabric``
     - 89
     - Whole edge
     - 0.780 to 169.356 um, scale 0.896
   * - South
     - ``scan_*``, ``test_mode``
     - 18
     - 55.98 to 71.93 um, the gap less the halos
     - 56.076 to 71.820 um

After the map each pin is put on the nearest pin track (every second M4 or M5 track, at a
pitch of 0.096 um from 0.012 um), and never below the span's start. A pin that lands on or
below the pin before it goes one track above it, so the order along the edge holds. Pins
pushed past the end of the span are pulled back, each one track below the pin after it. The
script stops if clock or reset lands outside 2 um of the middle of the west edge, as it does
on a core of 179.28 x 136.08 um (``make pin-table-compact-test``). The floorplan reads the
table as it reads release 1.0's and stops on a port that the table leaves out.

Supply straps
"""""""""""""

The grid of ``flow/pdn.tcl`` is used unchanged. Its M9 straps, 1.6 um wide at a pitch of
10.8 um from an offset of 1.0 um, run across the core, and on the shorter core they are both
fewer and shorter:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - M9 straps (abstracts)
     - Release 2.0
     - Compact
   * - ``VDD``
     - 17
     - 16
   * - ``VSS``
     - 18
     - 16
   * - Length
     - 155.54 um
     - 146.90 um

The sign-off ``ir`` check feeds every M9 strap over its full length, so the count and length
of the straps weigh little in it. What sets the drop is the way from the straps down to the
cells, and above all the M1 and M2 rails between two M5 straps. Release 2.0's sign-off run 17
measured 1.68% on ``VDD`` and 1.82% on ``VSS`` at 1 GHz. The compact block draws about the
same power (63.9 mW on attempt A against 64.2 mW), of which the SRAMs take 50.8 mW, and its
standard cells draw about 1.26 times the current per um2 of row. On attempt A the drop was
2.06% on ``VDD`` and 1.82% on ``VSS``, worst in the rows that reached an M5 strap only after
up to 10.7 um of rail (see SRAM places). With the channels and the gap of the final
floorplan, the sign-off run of the compact layout measured 1.70% on ``VDD``, worst at a clock buffer in the chain store's channel at
(105.68, 28.35) um, 6.0 um of rail from its strap, and 1.42% on ``VSS``, worst at an SRAM of
the chain store (run 19).

Clock root
""""""""""

``clk_core`` enters the west edge at y = 77.484 um, 1.884 um above the middle as on release
1.0, and the tree is built as on release 2.0. Release 2.0 measured an insertion delay of
281.5 ps at the slow corner (``make clock-check``), latest at an SRAM of the sort buffer,
which lies near the root's edge. The delay is set by the buffer stages of the tree more than
by the span, so no estimate is given from the outline. On the final compact layout the clock
check measured 229.9 to 269.1 ps at the slow corner, latest at an SRAM of the chain store,
within the specification's 350 ps (run 19; attempt A: 259.5 ps).

Scan chains
"""""""""""

The scan settings are release 2.0's, so the scan flops are stitched into seven core chains
and one fabric chain, only in the order of the new placement. The floorplan check counts
1,586 flops in each of chains 0 to 5, 1,581 in chain 6 and 381 in chain 7, 11,478 in all,
each chain on one clock.

Checks of the derivative
""""""""""""""""""""""""

The checks of release 2.0 run on the compact layout as ``compact-`` targets, with the compact
settings, limits and pin table. The floorplan check (``make compact-flow-check``) holds the
settings to the window of 63.0% to 64.0%, the placed utilization to 50% to 70%, the die to the
limits' area, ``clk_core`` and ``rst_core_n`` to 2 um of the middle of the west edge, every
``vtx_*`` pin to above the sort buffer cluster's halo and the scan and test pins to the gap
less the halos. It takes those bounds from the SRAMs' places, not from the spans table.
``make compact-utilization-check`` holds the floorplan's measured share to the window.
``make compact-flow-check-pins-test`` moves a vertex pin to y = 40 um and expects the check
to fail. The abstract can't match release 1.0's, because the supply straps differ.
``make compact-abstract-check-compact`` compares its signal pins with release 1.0's in order
and within the spans table, holds its supply pins to the compact grid's own rule (both nets on
M9, 1.6 um wide, at a pitch of 10.8 um across the core) and its die to the cap.
``make layout-checks-compact`` runs these with their tests on the final layout.

Spare cells
^^^^^^^^^^^

The compact layout carries a pool of spare cells in its base layers, so that a later
functional fix of the compact die can be made by changing metal alone. The spares stand in
small groups of one fixed mix on a square grid over the standard-cell rows. As built, every
spare has its inputs on its group's tie cell and its output open. Every spare cell, tie cell
and tie net is named ``spare_<group>_...``, and the checks find them by the prefix
``spare_``. Only the compact layout has spares, and release 2.0's layout is built as before.

A spare is unused while its output has no load and every input is on its group's tie cell. A
fix that connects a spare makes it a used spare. It keeps its name, because a metal-only fix
can't rename a cell. The used spares are therefore listed by instance name in a file of one
name a line, with ``#`` comments. The release's list is ``flow/spares_used.txt``, which names
none. A fix writes a list of its own and points the make variable ``SPARE_USED`` at it, and
its sign-off configuration names the same cells under ``[frozen]`` ``except``. The spare check
and the equivalence proof read this list and no other.

Pool size
"""""""""

The pool is sized from ECO 1, the one functional change made so far (ECO 1: idle notice,
section Gate change). Its derivation was run again at release 1.1's commit (2542473), on
release 1.0's routed database and a fresh synthesis of the patched RTL, and it gave the
change of the record: 9 cells removed, 99 logic cells and 7 flops added. The demand is
counted in the spare cells that would build each added cell:

* An ``AND2`` or ``OR2`` takes a ``NAND2`` or ``NOR2`` and an inverter.
* ``AO21``, ``AO32`` and ``OA21`` take one spare of the same cell. ``AO221``, ``AO332``,
  ``AO33``, ``OA211``, ``OA331`` and ``OA332`` take two cells each.
* An ``AND3`` is a spare ``AO32`` with its B inputs low, and an ``OR3`` is a spare ``OA33``
  with one leg held high. ``AND4``, ``AND5``, ``OR4`` and ``OR5`` take two cells each.

ECO 1 added no buffer, since its derivation looks through buffers, and no XOR, multiplexer or
adder. Its cells are RVT but for ``INVx5`` and ``AND2x6`` (SLVT) and ``AO33x2`` (LVT).

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 48

   * - Class
     - ECO 1 cells
     - Spare cells
     - Twice
     - Masters added by ECO 1 (count)
   * - Inverters
     - 40
     - 54
     - 108
     - ``INVx1`` (39), ``INVx5`` (1), and one for each ``AND2`` and ``OR2``
   * - Two-input NAND and NOR
     - 16
     - 16
     - 32
     - ``NAND2x1`` (2), ``AND2x2`` (10), ``AND2x6`` (1), ``OR2x2`` (3)
   * - AND-OR and OR-AND
     - 43
     - 65
     - 130
     - ``AO21x1`` (2), ``AO32x1`` (6), ``OA21x2`` (1), ``AO221x1`` (2), ``AO332x1`` (1),
       ``AO33x2`` (1), ``OA211x2`` (1), ``OA331x1`` (1), ``OA332x1`` (4), ``AND3x1`` (8),
       ``OR3x1`` (4), ``AND4x1`` (3), ``AND5x1`` (2), ``OR4x1`` (5), ``OR5x1`` (2)
   * - XOR
     - 0
     - 0
     - 0
     -
   * - Multiplexers
     - 0
     - 0
     - 0
     -
   * - Flops
     - 7
     - 7
     - 14
     - ``SDFHx1`` (7), three on ``clk_core`` and four on ``clk_fabric``
   * - Total
     - 106
     - 142
     - 284
     -

The AND-OR and OR-AND count is 9 cells with a spare of their own, 20 for the ten that take
two, 12 for ``AND3`` and ``OR3`` and 24 for the wider ones. The pool must hold at least the
column Twice in every class. Its area is bounded by the rule in Checks. The final layout of
release 3.0 (run 19) holds 10,804 um2 of standard cells without taps and fill, read from its
DEF, and 1% of that is 108 um2. The flow's area report gives 16,535 um2 for the same layout
because it includes the eight SRAMs.

Group mix
"""""""""

Every group holds one tie cell and 12 spares side by side on one row. The keys in parentheses
are the class names of the settings.

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 15 15

   * - Class
     - Master
     - Count
     - Width (um)
     - Area (um2)
   * - Tie (``spare_tie``)
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 0.162
     - 0.044
   * - Inverters (``inverter``)
     - ``INVx2_ASAP7_75t_L``
     - 3
     - 0.648
     - 0.175
   * - Two-input NAND and NOR (``nand_nor``)
     - ``NAND2x1_ASAP7_75t_L``
     - 1
     - 0.324
     - 0.087
   * - Two-input NAND and NOR (``nand_nor``)
     - ``NOR2x1_ASAP7_75t_L``
     - 1
     - 0.324
     - 0.087
   * - AND-OR and OR-AND (``and_or``)
     - ``AO21x1_ASAP7_75t_L``
     - 1
     - 0.324
     - 0.087
   * - AND-OR and OR-AND (``and_or``)
     - ``AO32x1_ASAP7_75t_L``
     - 1
     - 0.432
     - 0.117
   * - AND-OR and OR-AND (``and_or``)
     - ``OA21x2_ASAP7_75t_L``
     - 1
     - 0.378
     - 0.102
   * - AND-OR and OR-AND (``and_or``)
     - ``OA33x2_ASAP7_75t_L``
     - 1
     - 0.540
     - 0.146
   * - XOR (``xor``)
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - 0.648
     - 0.175
   * - Multiplexers (``mux``)
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - 0.486
     - 0.131
   * - Flops (``flop``)
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 1.350
     - 0.365
   * - Group
     -
     - 13
     - 5.616
     - 1.516

The logic spares are LVT, which is faster than RVT for the long new wires of a fix and does
not count against the SLVT limit. Each has a drive of x1 or more, because the flow keeps the
weaker ``xp`` cells out of repair. The flop has the design's own flavour (11,247 of the 11,471
scan flops of release 3.0 are ``SDFHx1_ASAP7_75t_R``), so that it has the clock-to-output
and hold of the flops that a fix connects it to. The group has no buffer, since a buffer is
two inverters and ECO 1 added none. The kit has no 2:1 multiplexer, and the ``AO22`` serves as
one with an inverter of the group on its select. It can equally serve as an AND-OR. A
constant high, as the ``OR3`` form needs, comes from a spare inverter whose input stays on
the tie cell, and one such inverter can serve every cell of its group.

Group grid
""""""""""

The pitch follows from the reach rule in Checks. A square grid of pitch *p* leaves no point
farther than *p*/sqrt(2) from a grid point, and a group spreads 2.81 um either side of its
centre along the row. The sum *p*/sqrt(2) + 2.81 um must stay within the 20 um of the rule,
which gives a pitch of at most 24.3 um. The pitch is 24 um.

The grid is centred on the core, with 7 by 7 points at x = 11.16 + 24 *i* and
y = 1.44 + 24 *j* um (core) for *i* and *j* from 0 to 6. A group is placed on the row nearest
to its point, and the points are handled in this order:

#. A point in the channels, the gap, the east strip or the band above the clusters keeps its
   place (33 points). These are ordinary standard-cell rows.
#. A point on an SRAM or its halo (x = 11.16, 35.16, 83.16 and 107.16 um in the lower four
   lines, 16 points) moves to the nearest free span of row that holds a whole group. Each
   lands in the channel of its cluster.
#. A moved point that lands within half a pitch (12 um) of a group already placed is
   dropped. The two points of one SRAM row reach the same channel about 9 um apart, and one
   of each pair is dropped (8 kept, 8 dropped).
#. Every site of the free rows is tested for reach. A site that no group reaches gets a group
   on the free span nearest to it, and the test is repeated until every site is reached.

The reach is tested over the rows of the floorplan, not over the cells, and the count
therefore does not depend on where global placement leaves them. Modelled on the rows and SRAM halos of
run 19, the 41 groups of the grid reach every free row site within 16.88 um, worst at
(143.15, 13.36) um (core) in the east strip, and no group is added. They reach every cell of
run 19's final placement within the same 16.88 um.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Region
     - Groups
     - Grid points
   * - Band above the clusters
     - 21
     - Three lines of 7
   * - East strip
     - 8
     - x = 131.16 and 155.16 um, lower four lines
   * - Gap between the clusters
     - 4
     - x = 59.16 um, lower four lines
   * - Channel of the sort buffer
     - 4
     - Moved from x = 11.16 and 35.16 um, one of each pair kept
   * - Channel of the chain store
     - 4
     - Moved from x = 83.16 and 107.16 um, one of each pair kept
   * - Compact core
     - 41
     -

With 41 groups the pool holds, class by class:

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 15 25

   * - Class
     - Per group
     - Pool
     - Twice ECO 1
     - Groups needed for twice
   * - Inverters
     - 3
     - 123
     - 108
     - 36
   * - Two-input NAND and NOR
     - 2
     - 82
     - 32
     - 16
   * - AND-OR and OR-AND
     - 4
     - 164
     - 130
     - 33
   * - XOR
     - 1
     - 41
     - 0
     - 0
   * - Multiplexers
     - 1
     - 41
     - 0
     - 0
   * - Flops
     - 1
     - 41
     - 14
     - 14
   * - Spares and ties
     - 13
     - 533
     -
     -

The inverters need the most groups, and the pool meets twice ECO 1 in every class with 36
groups or more. The 15 inverters above twice ECO 1 give the constant highs. The pool of 533
spares and tie cells takes 41 x 1.516 = 62.2 um2. Measured as the area rule in Checks
measures it, that is 0.58% of the 10,804 um2 of standard cells of run 19. It is also 0.36% of
the 17,268.1 um2 of free rows (see Placement density for the margin that this leaves).

Insertion
"""""""""

The spares are added at the end of global placement, after the scan chains are stitched,
and only where the settings give a mix, which the compact settings alone do. The step finds
the core area, the rows, the SRAMs and the blockages of their halos by query, so the grid
follows the floorplan and the settings hold no coordinate. Each group's cells are put side by
side on the row at its point, tie cell first, and joined to the supplies. Repair and detailed
placement then legalize them with every other cell.

The tie cells, the tie nets and the logic spares are marked ``dont_touch``, so that repair
neither buffers the tie nets nor resizes or removes an unloaded cell. The spare flops are left
free, because the tree builder moves each sink's clock pin onto a leaf net and OpenROAD
refuses to disconnect a pin of a ``dont_touch`` instance (``ODB-0370``). Because no timing
path runs through a spare flop, repair has nothing to change on it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Value
   * - ``spare_mix``
     - The group mix above without the tie, as class, master and count per group
   * - ``spare_minimum``
     - The column Twice, ``inverter 108 nand_nor 32 and_or 130 xor 0 mux 0 flop 14``
   * - ``spare_pitch``
     - 24 um
   * - ``spare_radius``
     - The radius of the reach rule in Checks
   * - ``spare_tie``
     - ``TIELOx1_ASAP7_75t_L``

Ties and outputs
""""""""""""""""

One tie-low cell per group drives every input of the group but the flop's clock, 33 pins in
all. Its output has no capacitance limit in the library, the constraints set no fanout
limit, and the net stays within the group's 5.616 um. Every cell of the mix is in a defined
state with all inputs low. A tie-high cell or a second tie would add a cell and gain
nothing. The outputs have no net.

Spare flops
"""""""""""

Each spare flop is an ``SDFH`` whose clock pin is connected to the root net of ``clk_core``,
the net of the port, before the tree is built. The tree builder takes it as an ordinary sink
and balances it with the core's registers, and the flop is clocked in every cycle, like the
ungated flops of the design. A tied clock pin is not an option, because the timer's
``check_setup`` reports such a flop as an unclocked register, and the sign-off's constrained
check requires ``check_setup`` to be clean. The 41 spare flops add 0.4% to the 11,096 flops
of ``clk_core``. ``D``, ``SE`` and ``SI`` are on the tie cell and ``QN`` is open. With ``SE``
and ``D`` low the flop loads a 0 on every edge in both modes and is known from the first
edge.

The spare flops are added after the chains are stitched and are on no chain. A used spare
flop stays off the chains too, because stitching it in metal would change the chain lengths
that the test patterns and the floorplan check assume. The floorplan check counts every
``SDFH`` flop against the flops on the chains. It passes over the unused spare flops and
counts each used one that the fix's configuration lists as a stated exception. The cost is
that a used spare flop is not scan-tested, and neither is logic that only it observes.

The design has no flop with a reset pin. Reset reaches every flop through its D logic, and
ECO 1's 99 logic cells include that logic, so the demand of Pool size already covers the
reset of a fix's flops.

Four of ECO 1's seven flops were on ``clk_fabric`` (the register bank and the fabric side of
the crossing unit), and no spare flop is. A fix that needs a fabric flop moves a spare flop's
clock pin in metal from its ``clk_core`` leaf to the nearest ``clk_fabric`` leaf net, as
ECO 1 clocked its new flops from the leaf of the nearest flop with the same clock. The
configuration lists the moved flops as exceptions to the clock tree. The fabric's 389 flops
lie in the north-west of the core (x = 15 to 48 um, y = 119 to 146 um, core), and only six
groups lie within 20 um of one of them, at 0.2 to 14.3 um from the nearest. A fix that needs
more than six fabric flops takes the next groups, 22.2 and 26.8 um from the nearest fabric
flop, and pays for it in longer wires. No flop is added to the pool for the fabric.

Metal-only fix
""""""""""""""

A later fix is derived as ECO 1 was, from the fan-in cones of the changed flops. Each added
cell is then mapped to spares of its class in a group near its loads and drivers, as counted
in Pool size. ``SDFH`` has only an inverted output, so a fix that takes a spare flop uses
its inverted state or adds a spare inverter. To apply the fix, you:

#. Start from the released final database, with its fill. ECO 1 started before fill and
   filled again, which a metal-only fix must not do, because the fill is part of the base
   layers.
#. List the spares that the fix uses in the fix's own list of used spares.
#. Clear ``dont_touch`` on the spares that the fix uses and on their tie nets.
#. Take each used input off its tie net, and connect the inputs and outputs to the nets of
   the fix. The old cells that the fix replaces stay where they are, with their outputs
   disconnected.
#. Route the changed nets and the shortened tie nets again with new wires and vias, and leave
   every cell, tap and filler in its place.

The fix's sign-off configuration holds the result to a metal-only change with its
``[frozen]`` table:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Entry
     - Value
   * - ``start``
     - The released final DEF of the compact layout
   * - ``keep``
     - ``ports``, ``pins``, ``pin_order``, ``outline``, ``base_layers`` and ``clock_tree``
   * - ``layers``
     - ``M8``, ``M9``, ``V7`` and ``V8``, which carry only the supply grid
   * - ``except``
     - The used spares, and among them the flops kept off the chains and any moved to
       ``clk_fabric``, with the reason
   * - Goals
     - ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0,
       ``nets_rerouted`` at most the nets that the fix touches plus a quarter, as for ECO 1

``base_layers`` holds every cell and filler to its master and place, which confines the change
to the metal and vias. ``clock_tree`` can be kept because a spare flop on ``clk_core`` is
already a sink of the tree.

The project's own equivalence proofs remove every spare that the list does not name from
their copy of the netlist, so that every register of the copy has its match in the reference.
A listed spare stays in the copy as part of the logic that it now builds, and a tie cell stays
while a kept cell still reads it. The proof stops before it starts when a spare that it would
remove has a load on its output, because removing that spare would change the function that
is proved. The sign-off's equivalence check reads the netlist as it is and needs no entry for
the spares, because no unused spare drives a load.
After a metal-only fix, you run the spare check and the floorplan check on the fixed layout,
the project's equivalence proof of the fixed netlist against the patched RTL, and the compact
sign-off with the fix's configuration.

Checks
""""""

The spare check holds the placed layout to these rules:

* Every ``spare_*`` cell is a master of the mix or its group's tie cell, and each group has
  exactly one tie cell.
* Each class holds at least its count per group times the number of groups, and at least its
  total in ``spare_minimum``.
* Every standard cell other than taps, fill and spares lies within 20 um of the centre of a
  group. The centre is the mean of the centres of the group's cells.
* The pool takes at most 1% of the area of the other standard cells.
* Every name in the list of used spares is a ``spare_*`` cell of the layout.
* Every spare that the list does not name is unused. Every unlisted spare flop is clocked from
  ``clk_core`` and is on no scan chain. The list's spares are not held to these rules.

The pool's area is the sum of the LEF sizes of every ``spare_*`` cell, which counts the 41 tie
cells and any used spares. It is divided by the area of every other standard cell of the same
database, taps (LEF class ``CORE WELLTAP``) and fill (``CORE SPACER``) aside. The SRAMs are
blocks, not standard cells, and are left out too. The check prints the pool's cells, its area,
this share and the other cells' area. The figure of a layout is the one that the check prints
on its final database (``8_final.odb``). On the legal placement, which CI checks, the share
comes out a little higher, because the clock tree and the later repair are not yet placed.

The class counts and the area are taken over the pool as built, with the used spares
included, and the check prints how many of each class are used. A metal-only fix changes no
cell, so the base layers still hold what these rules judged. Holding only the unused rest to
twice ECO 1 would fail the first fix that takes more than a class's margin, for example 16
inverters. You can judge the room left for another fix from the used counts.

The check fails when the list of used spares is missing or can't be read, or when a line holds
more than one name.

``make compact-spare-check`` runs the check on the compact layout.
``make compact-spare-check-test`` plants an untied input, a loaded output, a spare flop on a
chain, a missing group and a short class count, and expects the check to fail on each.
``make compact-spare-used-test`` takes a spare inverter's input off its tie onto a logic net
and hangs a load on its output. The check must pass it while a test list names it, and fail
it on the tie and load rules with the release's empty list. A list that names ``spare_41_0``,
which no group has, and a missing list must fail too.

``make compact-spare-equivalence-test`` puts an ``AO21`` (its ``B`` input left on the tie, so
that it passes its input) and two inverters of group 0 in front of ``vtx_ready`` in a copy of
the placed netlist. It prepares the proof without running it. With the release's list the
preparation must stop on the three loaded spares, and with the three listed they and their tie
cell must stay in the proof's copy while the other 529 spares go. A missing list must fail.
``make compact-spare-proof-test`` runs the full proof of that netlist, which must be
equivalent, and of a copy in which the second inverter bypasses the first, which must not.
It takes about three minutes and runs outside CI.

The pool size, the grid and the 41 groups come from ECO 1's derivation and the model of the
grid on run 19's floorplan. The first layouts with spares (runs 21 and 21f in the run record
Releases 2.1 and 3.1) placed the 41 groups, built the tree with the spare flops as sinks and
passed the spare check. Run 21s passed the sign-off's equivalence, structure and power checks
on that netlist.
