Sweep and emitter
~~~~~~~~~~~~~~~~~

The sweep (``mcd_sweep``) takes the head stream of the last sort pass and decomposes one
polygon at a time. It contains the head queue, the step sequencer, the event queue
(``mcd_event_queue``), the active table with its relation bits and open spans
(``mcd_active_table``), the shared comparator (``mcd_cross_compare``) and the emitter
(``mcd_emitter``). The reference model of this section is ``model/sweep.py``, which steps
the same registers cycle by cycle. Running it directly (``python3 model/sweep.py``) checks a
set of polygons against a slab decomposition.

Storage
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Store
     - Size
     - Contents
   * - Head queue
     - 4 x 65 bits
     - Head records and batch-end tokens in arrival order. Entry 0 is the front.
   * - Active table
     - 32 x 96 bits
     - Current edge ``x0, y0, x1, y1`` (80), pointer to the vertex after the edge's end (10),
       chain tag (5), end flag (1), in ``y`` order from entry 0 upwards. Entries
       ``0`` to ``count - 1`` are valid.
   * - Relation state
     - 32 x 4 bits
     - ``valid``, ``above``, ``need`` and ``pending`` per table entry (see Relation bits).
   * - Open spans
     - 16 x 20 bits
     - Left bound of the span between entries ``2k`` and ``2k+1``.
   * - Event queue
     - 32 x 45 bits
     - End vertex ``x, y`` of each valid entry's current edge and its chain tag, sorted by
       ``(x, y)``. A new key goes behind equal keys.
   * - Free tags
     - 32 bits
     - Chain tags not in use. An insert takes the two lowest.
   * - Comparator
     - 3 stages
     - Differences, split products, sign.
   * - Emitter
     - 4 + 2 beats
     - A FIFO of four beats, then an output register and a skid register.

Chain tags are stable for the life of a chain. The event queue names chains only by tag,
because table positions move at every insert and remove.

Choosing a step
^^^^^^^^^^^^^^^

When no step is in progress, each cycle is a candidate E1. You can read the choice in this
order:

1. Nothing starts while heads of an abandoned polygon are being dropped, or while the emitter
   FIFO holds more than two beats (a step writes at most two).
2. The insert candidate is the front of the head queue when it is a head and the table is
   empty or holds chains of the front's polygon.
3. An event waits while the head queue is empty, because a head of the current polygon with
   a smaller key may still be on its way. When the event queue and the head queue are both
   not empty and either there is no insert candidate or the event queue head's key is not
   greater than the front's key, the event is taken. Its chain is found by tag. When that
   chain's end flag is set the step is a pair remove of the first two event-queue entries,
   otherwise an advance.
4. Otherwise the insert candidate is taken as a pair insert once the second head is in the
   queue and every valid entry's relation bit is valid. Until then the sweep waits. With 32
   chains in the table the polygon is abandoned instead.
5. Otherwise a batch-end token at the front is taken when the table is empty. It is popped,
   ``batch_done`` pulses in the next cycle and the batch number for later beats becomes the
   token's number plus one.

Steps
^^^^^

Cycle 1 is E1. Trapezoids are built from the table as it stands at E1. The table and the
spans change at the end of the step's last cycle, and the event queue at the end of the cycle
in which a new vertex arrives.

.. list-table:: Advance of the chain at entry ``p``, event ``(x, y)``
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 1
     - Find ``p`` by tag. Read the chain store at the entry's pointer.
   * - 2
     - Close span ``k = p/2`` (integer division) at ``x``, with the edges of entries ``2k``
       and ``2k+1`` and the left bound from the span table. Write the beat unless it has
       zero width.
   * - 3
     - Take the vertex ``V``. The edge becomes (old end, ``V``), the pointer and end flag
       come from ``V``. Span ``p/2`` reopens at ``x``. Pop the event and queue ``V``.

.. list-table:: Pair remove of the chains at entries ``q`` and ``q+1``
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 1
     - Find both chains by tag. ``q`` is the lower entry.
   * - 2
     - Close span ``q/2``.
   * - 3
     - For odd ``q``, close span ``q/2 + 1`` too and reopen span ``q/2`` at ``x``. For even
       ``q``, span ``q/2`` goes. Remove both entries and their spans, shift the rest down,
       pop two events and free both tags.

.. list-table:: Pair insert of heads ``S0`` and ``S1`` at position ``p``
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 1
     - ``p`` is the number of entries whose relation bit says that ``S0`` is above them.
       Take two tags, pop both heads, read the chain store at ``S0``'s pointer.
   * - 2
     - Read at ``S1``'s pointer. For odd ``p``, close span ``p/2`` at ``S0.x``.
   * - 3
     - Take ``V0``, queue it.
   * - 4
     - Take ``V1``, queue it. For two ends of a vertical edge, ``S0`` is the lower start:
       write both entries at ``p`` and ``p+1``, shifting the rest up by two, and end the
       step. For a shared start, send the compare "``V1`` above ``S0-V0``" instead.
   * - 7
     - Shared start only: the compare result gives the order. Write both entries.

Both new spans open at ``S0.x``: for odd ``p`` the split span ``p/2`` reopens and a new span
``p/2 + 1`` is inserted, for even ``p`` a new span ``p/2`` is inserted.

An advance or a remove therefore takes 3 cycles, a pair insert 4 and a pair insert at a
shared start 7. The first trapezoid of a step is written to the emitter in cycle 2 and
reaches ``trap_valid`` in cycle 4. The second trapezoid of a remove is written in cycle 3 and
reaches ``trap_valid`` in cycle 5.

Relation bits
^^^^^^^^^^^^^

Each valid table entry carries four bits about the start ``S`` of the head at the front of
the head queue.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - State
     - Meaning
   * - fresh
     - All four bits clear. The prefilter looks at the entry in the next cycle.
   * - ``need``
     - The prefilter could not decide. The entry waits for the comparator.
   * - ``pending``
     - A compare for the entry is in flight.
   * - ``valid``
     - ``above`` says whether ``S`` lies above the entry's edge.

The prefilter decides "above" when ``S.y`` is greater than both ``y0`` and ``y1`` of the
edge and "below" when it is smaller than both. Otherwise the comparator finds the sign of
``(x1-x0)(S.y-y0) - (y1-y0)(S.x-x0)``. The rules, applied in this order in every cycle:

1. A fresh entry goes to ``valid`` or ``need`` through the prefilter, provided that the
   front is a head.
2. The lowest entry that was in ``need`` at the start of the cycle is issued to the
   comparator and goes to ``pending``, unless the step uses the comparator in that cycle.
3. A compare result that is still live finds its entry by tag, which goes to ``valid``.
4. An entry written by a step is evaluated by the prefilter on the new edge in the same
   cycle, and goes to ``valid`` or ``need``. It stays fresh when the front is not a head.
5. When the front of the head queue changes (a pop, or a head arriving in an empty queue),
   every entry becomes fresh.

A compare carries the chain tag of its entry. It dies, and its result is dropped, when its
entry is rewritten or removed, or when the front changes, at any time between issue and
result, the cycle of issue and the cycle of the result included. Without this rule a stale
result can mark a bit valid. For example, chain ``T`` has the edge (0,0)-(10,10) and the
front becomes ``P`` = (12,9) when a pair insert ends. The prefilter cannot decide ``T``, so
its compare is issued. The next step advances ``T`` to (10,10)-(20,0). When the old compare
then arrives, it would say "below" and the next E1 would put ``P`` under ``T``. The
``stale_compare`` polygon of the self-test is this case. The order compare of a shared start
is not killed by these events.

For a legal polygon the ``above`` bits of the entries below the insert position are all 1
and those of the entries above it all 0, so ``p`` is the position of the first 0. All the
edges then span ``S.x``, because every event with a smaller key has been taken.

Abandoning a polygon
^^^^^^^^^^^^^^^^^^^^

An insert chosen with 32 chains in the table abandons the polygon. At the end of E1 the
table, the spans, the event queue and the tags are cleared, every compare dies, and the head
queue starts to drop heads: one a cycle, while the front is a head of the abandoned
polygon. In cycle 2 the abort beat (``abort`` set, ``tag`` and ``batch`` of the polygon)
is written to the emitter, and ``event_table_error`` pulses in cycle 3. The next step starts
after the drop has met a head of another polygon or a token.

Emitter
^^^^^^^

A beat written in cycle ``w`` is in the FIFO in cycle ``w+1``. The FIFO pops when it holds a
beat and the skid register is empty. A popped beat goes to the output register when that
register is empty or its beat moves in this cycle, and to the skid register otherwise. When
the output register's beat moves and the skid register is full, the skid beat goes to the
output register. ``trap_valid`` and ``trap_data`` are the output register, and
``trap_ready`` only chooses between holding and loading, so its path is short.

A beat meets a queue when it moves later than cycle ``w+2``. ``event_trapezoid`` pulses in
the cycle after a trapezoid beat (not an abort beat) moves.

Other outputs
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Signal
     - Behaviour
   * - ``head_ready``
     - High when the head queue holds fewer than four entries at the start of the cycle.
   * - ``store_read_enable``, ``store_read_address``
     - Driven in E1 of an advance or a pair insert and in cycle 2 of a pair insert, from the
       step's registers. ``store_read_data`` is used only in cycle 3 and cycle 4 of a step.
   * - ``batch_done``
     - Pulses in the cycle after a batch-end token is taken.
   * - ``sweep_busy``
     - High in the cycle after one in which a step was in progress, or the table, the head
       queue or the emitter held anything, or a drop was in progress.

Ports of the sweep
^^^^^^^^^^^^^^^^^^

``mcd_sweep`` is the only module of this section that the top instantiates. Every output is a
register except ``store_read_enable`` and ``store_read_address``, which are driven from E1
state straight to the chain store.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Use
   * - ``clk``, ``reset``
     - in
     - Core clock and the synchronized core reset (synchronous, active high).
   * - ``scan_en``
     - in
     - Test enable of the sweep's clock gates.
   * - ``head_valid``, ``head_data[63:0]``, ``head_batch_end``
     - in
     - Head stream from the merge sorter.
   * - ``head_ready``
     - out
     - Head stream ready.
   * - ``store_read_enable``, ``store_read_address[9:0]``
     - out
     - Chain store read, sampled at the end of the cycle.
   * - ``store_read_data[63:0]``
     - in
     - Vertex record, from the chain store's read register.
   * - ``trap_valid``, ``trap_data[255:0]``
     - out
     - Trapezoid stream, before the core reset gate of the top.
   * - ``trap_ready``
     - in
     - Trapezoid stream ready.
   * - ``batch_done``, ``event_table_error``, ``event_trapezoid``, ``sweep_busy``
     - out
     - Pulses and status for ingest and the counters.

Figures
^^^^^^^

The model gives the figures below for a mix of 20,000 vertices in the proportions of the
reference workload (60% Manhattan, 15% 45-degree, 25% curvilinear), with heads offered in
every cycle and ``trap_ready`` held high. The sweep alone therefore takes about 2.5 of the
4.0 cycles a vertex that the block may spend.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Steps per vertex
     - 0.79
   * - Heads per vertex
     - 0.23
   * - Cycles per step, stalls included
     - 3.18
   * - Sweep cycles per vertex
     - 2.53
   * - Cycles from E1 to ``trap_valid`` of a beat that met no queue
     - 4 for the first beat of a step, 5 for the second beat of a remove
