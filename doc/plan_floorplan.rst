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
     - 1,585 each
   * - 6
     - ``clk_core``
     - 1,580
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
