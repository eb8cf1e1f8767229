Pinfish-MCD specification
=========================

The block ``mcd`` is the monotone-chain decomposer of one render channel of a
mask-inspection renderer. It takes polygons from the pattern decompressor, cuts each one
into x-monotone chains, sorts the chain heads, sweeps them in x order and sends each closed
trapezoid to the rasterizer. It is one flat hard block on ASAP7 with a core clock of
850 MHz, or 1 GHz in the faster speed grade, about 62,000 standard cells (see Planned size) and
eight ``fakeram_256x64`` macros.
The renderer die carries 16 copies, one per channel.

The ports, beat formats and registers are given in the interface description (Interface of
mcd). This page gives the function, the cycle behaviour that the reference model fixes, and
the physical plan.

Function
--------

Polygons and chains
~~~~~~~~~~~~~~~~~~~

A polygon of ``n`` vertices ``v[0]`` to ``v[n-1]`` has the edges ``v[i]`` to ``v[i+1]``,
indices modulo ``n``. Each edge has a direction: right when ``x`` grows along it, left when
``x`` falls, and vertical when ``x`` stays. A vertical edge takes the direction of its two
neighbours when both go the same way, and is an extreme edge when they do not (legal
polygons have no two vertical edges in a row).

A chain is a maximal run of consecutive edges of one direction, extreme edges excluded,
read in the order of growing ``x``. Its first vertex is its start and its last vertex its
end. Vertical edges inside a run belong to the chain. Every vertex of the polygon is in one
chain, or is the shared start or the shared end of two chains. A polygon has an even number
of chains, at least two.

A start is a local minimum of ``x``: either one vertex shared by two chains, or the two ends
of an extreme vertical edge, each the start of one chain. Ends are local maxima in the same
way.

Chain store and head records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ingest writes vertex ``i`` of a polygon at the chain-store address ``base + i``, where
``base`` is the number of vertices of earlier polygons of the batch plus the batch's first
address, all modulo 1,024. Each vertex record links to the next vertex of its chain.
Each chain gets one head record. Both are 64 bits.

.. list-table:: Vertex record
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 19:0
     - ``x``
     - 
   * - 39:20
     - ``y``
     - 
   * - 49:40
     - ``next``
     - Address of the next vertex of the chain. Zero when ``end`` is set, or when the vertex
       is a start only.
   * - 50
     - ``end``
     - The vertex is the end of its chain.
   * - 63:51
     - 
     - Zero

.. list-table:: Head record
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - 
     - Zero
   * - 15:6
     - ``next``
     - Address of the second vertex of the chain
   * - 35:16
     - ``y``
     - y of the start
   * - 55:36
     - ``x``
     - x of the start
   * - 63:56
     - ``tag``
     - Polygon number within the batch

The sort key is bits 63:16 of a head record, so heads sort by polygon, then ``x``, then
``y``. Two heads with the same key (the two chains of one start vertex) may come out of the
sort in either order, and the sweep orders them itself.

Batches
~~~~~~~

A batch is the unit of sorting. It holds at most 512 heads and at most ``VLIMIT`` vertices,
where ``VLIMIT`` is the value that the core holds when the batch opens. The first beat of a
polygon carries its count ``n``, so the batch is chosen before any of its vertices is
written. The rules, in order:

1. With no batch open, the polygon opens one.
2. With a batch open, the polygon joins it when the batch's vertices plus ``n`` stay within
   ``VLIMIT`` and its heads plus ``n`` stay within 512. Otherwise the open batch closes and
   the polygon opens the next one.
3. A polygon that opens a batch and brings more than ``VLIMIT`` vertices or could bring
   more than 512 heads is alone in it: the batch closes after the polygon.
4. A beat with ``last`` and ``batch_end`` closes the batch after its polygon. ``FLUSH``
   closes it after the last polygon whose first beat the port took by the cycle in which the
   core applies the command. The
   idle timeout closes it after ``TIMEOUT`` core cycles in a row with a batch open, no
   polygon in progress, and no beat offered.

The chain store has two halves of 512 vertices (addresses 0 to 511 and 512 to 1,023). A
batch starts at the first address of a free half. A batch that grows past 512 vertices
continues into the other half, which must then be free, and ingest waits for that. While
the sweep works on batch ``k`` in its half, ingest fills batch ``k+1`` in the other half.
A half is free again once the sweep has finished every polygon of the batch in it.

A batch's tags count from 0 in arrival order over the polygons that ingest accepts. A
rejected polygon uses no tag. Batch numbers count from 0 after a core reset, over every batch
that closes with at least one accepted polygon, and wrap at 256. A batch whose polygons were
all rejected is dropped: it gets no number, is not counted in ``BATCHES`` and sends nothing.

Errors
~~~~~~

A polygon is abandoned, never allowed to stall the stream, in four cases. Ingest finds the
first three, drains the rest of the polygon's beats, releases its vertex and head space and
its tag, and sends nothing for it. The sweep finds the fourth.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Case
     - Condition
     - Outcome
   * - Count
     - ``n`` below 3 or above 1,024, seen on the first beat
     - Drained up to its beat with ``last``. ``COUNT_ERRORS`` counts it.
   * - Frame
     - ``last`` set on a beat other than beat ``ceil(n/2)-1``, or clear on that beat
     - Drained up to and including the next beat with ``last``. ``FRAME_ERRORS`` counts it.
   * - Heads
     - The polygon alone brings more than 512 chains
     - Drained. ``HEADS_ERRORS`` counts it.
   * - Table
     - The sweep would need more than 32 active chains for the polygon
     - Its chains and its remaining heads are dropped, and one beat with ``abort`` set goes
       out for its tag. ``TABLE_ERRORS`` counts it.

Trapezoids already sent for a polygon that the sweep abandons stay sent. After an error the
next polygon is decomposed as if the abandoned one had not come. Ingest's drain still closes
the batch when the drained polygon's last beat carries ``batch_end``.

Trapezoids
~~~~~~~~~~

The trapezoids of a polygon are fixed by its geometry, whatever the order of the sweep's
steps. Cut the polygon by vertical lines through every vertex. Each slab between two
neighbouring lines holds spans of interior, each bounded below by one edge and above by
another. Join neighbouring slabs where a span has the same lower edge and the same upper
edge on both sides. Each joined region is one trapezoid. Regions of zero width are never
sent.

The sweep sends each trapezoid when it closes, that is at the step that takes its lower or
upper chain past its right bound. Polygons come out in arrival order. Within a polygon the
order is the sweep's, which the reference model fixes.

Sort
~~~~

The merge sorter is a tree of ``MERGE_WAYS`` leaves (default 4) of two-input merge nodes,
one head a cycle at the root. A batch of ``H`` heads takes ``ceil(log_W(H))`` passes
(``W`` is ``MERGE_WAYS``), and none for ``H`` of 0 or 1. Each pass merges groups of ``W``
sorted runs. The first pass starts from runs of one head. All passes but the last write
their result to the other side of the sort buffer. The last pass streams into the sweep's
head queue. Heads are read and written in aligned pairs, one from each macro of a side.

Sweep
~~~~~

The sweep works through one polygon at a time. It keeps the chains that cross the current
``x`` in the active table, in ``y`` order, and the end vertex of each chain's current edge
in the event queue, sorted by ``x`` and then ``y``. Entries ``2k`` and ``2k+1`` of the table
bound interior span ``k``, whose left bound is kept in the open-span table.

Each step takes the smaller key of the event-queue head and the head-queue front, as
follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Work
   * - Advance
     - The chain's edge reaches its end vertex, which is not the chain's end. The chain's
       span closes, the next vertex is read, and the span opens again at the event ``x``.
   * - Pair insert
     - Two chains start, at one vertex or at the two ends of an extreme vertical edge. They
       go into the table at the place given by the relation bits. At an odd place the
       surrounding span closes and two spans open. At an even place one span opens.
   * - Pair remove
     - Two chains end together. At an even place their span closes. At an odd place both
       neighbouring spans close and one span opens between the outer chains.

A step closes at most two trapezoids. The first reaches ``trap_valid`` in cycle 4 after E1 of
its step (E1 is cycle 1) when the emitter holds nothing, against the bound of 6.

The cycle-by-cycle work of each unit is given in the unit sections below and in the
reference model, which the RTL matches at the ports cycle for cycle.

Internal interfaces
-------------------

Every signal between units is driven by registers of the sending unit, except the chain
store's read address, which the sweep drives from its E1 state into the macros.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Signal
     - From, to
     - Meaning
   * - ``head_valid``, ``head_ready``, ``head_data[63:0]``, ``head_batch_end``
     - sorter, sweep
     - Head stream of the last pass. A token with ``head_batch_end`` set carries no head and
       follows the batch's last head, with ``head_data[7:0]`` holding the batch number.
   * - ``store_write_enable[1:0]``, ``store_write_address[9:0]``, ``store_write_data[127:0]``
     - ingest, chain store
     - Up to two vertex records a cycle, at ``address`` and ``address + 1``.
   * - ``store_read_enable``, ``store_read_address[9:0]``
     - sweep, chain store
     - One read a cycle, sampled at the end of the sweep's E1.
   * - ``store_read_data[63:0]``
     - chain store, sweep
     - Held in a register from the start of the cycle after next (E3).
   * - ``batch_done``
     - sweep, ingest
     - One-cycle pulse when the sweep has finished a batch. Frees its half or halves.
   * - ``ctrl_vlimit[10:0]``, ``ctrl_timeout[15:0]``
     - crossing, ingest
     - Control word as last received by the core. Ingest samples it when a batch opens.
   * - ``cmd_flush``
     - crossing, ingest
     - One-cycle pulse: close the batch after the last polygon whose first beat the port has
       taken (section Batches, halves and sides).
   * - ``event_polygon``, ``event_vertices[10:0]``, ``event_batch``, ``event_count_error``, ``event_frame_error``, ``event_heads_error``
     - ingest, crossing
     - One-cycle pulses for the counters. ``event_vertices`` is added with ``event_polygon``.
   * - ``event_table_error``, ``event_trapezoid``
     - sweep, crossing
     - One-cycle pulses for the counters.
   * - ``ingest_busy``, ``sweep_busy``
     - ingest and sweep, crossing
     - A batch is open or work is in flight, for ``STATUS.BUSY``.
   * - ``core_reset``
     - reset synchronizer, every core unit
     - Synchronous reset of the core domain, active high.

Units
-----

.. include:: plan_front.rst

.. include:: plan_sweep.rst

.. include:: plan_clocking.rst

.. include:: plan_floorplan.rst

Planned size
------------

The first estimate of this specification was about 50,000 standard cells. The first
synthesis of the full RTL, with ``MERGE_WAYS`` at 8 and four units still being edited, gave
69,515 cells with the SRAMs (run 01, First synthesis and placement of the full RTL).
Synthesis of the frozen RTL (commit e654dcd, ``MERGE_WAYS`` at 4, the lowest value allowed)
gives 61,730, so the planned size is now 61,730 standard cells and the eight SRAMs. This is
the synthesis of run 02 (Placement with four merge ways), and a rerun of it gives the same
netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Estimate
     - Standard cells
     - Source
   * - First estimate
     - about 50,000
     - This specification, before the RTL
   * - Planned size
     - 61,730
     - Flat synthesis of commit e654dcd (run 02)

Cells of each unit
~~~~~~~~~~~~~~~~~~

A flat netlist keeps the names of the registers but not the module of a gate, so the count
of each unit comes from a second synthesis of the same RTL with the same settings, in which
every module keeps its borders. That netlist has 62,155 standard cells. The flat synthesis
has 425 fewer (0.7%), because it optimises across the borders, so each unit's figure is a
little high. ``make unit-cells`` makes both netlists and writes the tables below to
``build/flow/unit_cells/unit_cells.txt``. It stops when a cell lies in no unit or a sum
differs from the netlist's own count.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Unit
     - Instance
     - Cells
     - Share
   * - Ingest
     - ``u_ingest``
     - 4,932
     - 7.9%
   * - Chain store
     - ``u_chain_store``
     - 573
     - 0.9%
   * - Sort buffer
     - ``u_sort_buffer``
     - 431
     - 0.7%
   * - Merge sorter
     - ``u_merge_sorter``
     - 9,396
     - 15.1%
   * - Sweep
     - ``u_sweep``
     - 43,122
     - 69.4%
   * - Registers
     - ``u_regs``
     - 441
     - 0.7%
   * - Clock crossing
     - ``u_cdc``
     - 3,121
     - 5.0%
   * - Reset synchronizer
     - ``u_reset_sync``
     - 7
     - 0.0%
   * - Top level
     - ``mcd``
     - 132
     - 0.2%
   * - Total with the borders kept
     -
     - 62,155
     - 100%
   * - Flat synthesis (planned size)
     -
     - 61,730
     -

The SRAMs are not counted. Inside the sweep, the active table, comparator, event queue and
emitter are modules of their own, and the rest is the sweep's own logic.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part of the sweep
     - Cells
     - Share
   * - Active table (``u_active_table``)
     - 25,582
     - 59.3%
   * - Event queue (``u_event_queue``)
     - 8,436
     - 19.6%
   * - Emitter (``u_emitter``)
     - 2,893
     - 6.7%
   * - Comparator (``u_cross_compare``)
     - 2,805
     - 6.5%
   * - Head queue, sequencer and the rest of ``mcd_sweep``
     - 3,406
     - 7.9%
   * - Sweep
     - 43,122
     - 100%

The parts of the active table are found among its cells by the registers whose fan-in
cones hold each gate: the entry, valid and span flops with their clock gates (insert
shift), the four relation flops of each entry (relation bits), or registers outside the
table (read ports). The prefilter is the part of the relation logic that depends on the
front head's ``y`` and on no relation or valid flop. A gate in the cones of two or more of
these groups is counted once, in the shared row. Most of those are the inverters on the
outputs of the entry flops, which every part reads.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part of the active table
     - Cells
     - Share
   * - Storage (entry, valid and span flops, clock gates)
     - 3,456
     - 13.5%
   * - Insert shift (next entry, valid and span, gate enables)
     - 12,653
     - 49.5%
   * - Prefilter
     - 2,095
     - 8.2%
   * - Relation bits (flops and update)
     - 1,510
     - 5.9%
   * - Read ports (tag lookup, span and issue reads, insert position)
     - 3,495
     - 13.7%
   * - Shared by two or more parts
     - 2,373
     - 9.3%
   * - Active table
     - 25,582
     - 100%

The sweep holds 69% of the block, and the active table most of that. Its 32 entries of 96
bits are 3,072 flops, and at the end of a step each bit takes one of six values (held,
advanced, either new chain, or shifted up or down by two), which costs about four gates a
bit. Each entry also carries four relation bits about the front head, four 20-bit
comparisons of the head's ``y`` with the ends of its edge for the prefilter, and three
5-bit tag comparisons. Three more sets of prefilter comparisons serve the edges that a step
writes. The event queue adds 32 entries of 45 bits, each with its own comparison of the
40-bit key for the sorted insert. A single cross-product comparator serves every entry that
the prefilter cannot decide.

RTL freeze
----------

The RTL was frozen at commit e654dcd, with ``MERGE_WAYS`` at 4. From then on an RTL change
needs a reason from a report, a review or a failing test. One change followed, for a failing
test: the bank access checks of the chain store and the sort buffer wait for the first core
reset, because they fired on power-up values before it. The checks are not synthesized, and
the netlist is the same as before. The outline was fixed from the
synthesis of that RTL at the starting utilization of 54% (see Floorplan, power grid and
scan, section Outline).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Core
     - Die
   * - Width x height (um)
     - 185.76 x 155.52
     - 190.08 x 159.84
   * - Area (um2)
     - 28,889.40
     - 30,382.39
   * - Aspect ratio
     - 1.19
     - 1.19

Verification
------------

The reference model (``model/``) is a cycle-level model in Python. For each case in
``tests/cases/`` it writes the expected port trace: the cycle in which each input beat is
accepted, and each output beat with its cycle. The testbench drives the same inputs and
compares the RTL's trace cycle for cycle. It also checks every trapezoid set against its own
decomposition, written from the section Trapezoids.

Case files
~~~~~~~~~~

Each case ``NAME`` is a set of ``$readmemh`` files, all made by ``model/make_cases.py``
from the stimulus that ``tests/stimulus.py`` writes with fixed seeds. After any change of the
model or the stimulus, run ``make cases`` and commit the files again. ``make check`` fails
when the committed files differ from the ones that the generators write.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Lines
   * - ``NAME.cfg.hex``
     - One 32-bit word each: ``CTRL`` to write before traffic, then the number of input
       beats, then the number of output beats, then the length of the ready pattern.
   * - ``NAME.vtx.hex``
     - One a beat, 136 bits: bits 135:128 are the idle cycles before the beat is first
       offered (counted from the cycle after the previous beat was accepted, or from cycle
       0), bits 127:0 the beat.
   * - ``NAME.rdy.hex``
     - One bit a line: ``trap_ready`` in cycle ``c`` is line ``c`` modulo the pattern length.
   * - ``NAME.acc.hex``
     - One a beat, 32 bits: the cycle in which the beat is accepted.
   * - ``NAME.out.hex``
     - One an output beat, 328 bits: bits 255:0 the beat, 287:256 the cycle in which it
       moves, 319:288 the E1 cycle of the step that closed it, bit 320 set when it met a
       queue in the emitter.

Cycle 0 is the first cycle of traffic. The testbench releases both resets, writes ``CTRL``,
waits until 400 core cycles have passed since the core reset was released, and then starts
counting cycles at 0. The model starts from the idle state with that ``CTRL``.

Figures
~~~~~~~

``cycles_per_event`` is the number of core cycles from the first accepted beat to the last
trapezoid beat of the reference workload, with ``trap_ready`` held high and beats offered
whenever ``vtx_ready`` is high, divided by its vertex count. The limit is 4.0.

``event_to_trap_cycles`` is the largest value of (output cycle - E1 cycle + 1) over beats that
met no queue, in every case. The output cycle is checked against the RTL, and the E1 cycle
comes from the model. The limit is 6.

The reference workload is made by ``tests/stimulus.py`` with a fixed seed. About 60% of its
vertices are Manhattan (rectangles and OPC-like polygons with jogs), 15% are 45-degree
polygons and 25% are curvilinear shapes of 64 to 256 vertices.
