Ingest, chain store and sorter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The front end takes vertex beats, finds the chains of each polygon, writes vertex records to
the chain store (``mcd_chain_store``) and head records to the sort buffer
(``mcd_sort_buffer``), and sorts each batch's heads in the merge sorter
(``mcd_merge_sorter``), whose last pass feeds the sweep. Ingest (``mcd_ingest``) also
decides the batches. The reference model of this section is ``model/front.py``, which steps
the same registers cycle by cycle. Running it directly (``python3 model/front.py``) sends a
set of random polygons through it and reads every chain back from the store.

Ingest pipeline
^^^^^^^^^^^^^^^

Beats pass four registered stages. No stage after the input buffer ever waits for the one
behind it, so a beat in stage 2 that cannot go on holds stage 1 and the input buffer.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Work
   * - Input buffer
     - Two beats. ``vtx_ready`` is registered and is high when the buffer will hold fewer than
       two beats in the next cycle, so a beat is taken in every cycle while the stages behind
       keep moving.
   * - Stage 1
     - Framing. The beat is numbered within its polygon and marked as accepted, count
       error, frame error or drained (see Errors).
   * - Stage 2
     - Admission of a first beat, chain finding, records and head pairs, commit or rejection
       of the polygon.
   * - Write registers
     - ``store_write_*``, ``head_write_*``, the batch hand-over and the counter pulses.

Between stage 1 and stage 2 the ``x`` direction of each edge that the beat completes is
found. A beat ``k`` brings the edges ``v[2k-1]`` to ``v[2k]`` and ``v[2k]`` to ``v[2k+1]``.
The last beat also brings the closing edge to ``v[0]``, whose ``x`` is kept from the first
beat.

Stage 2 holds a polygon of ``n`` vertices for ``ceil(n/2) + 2`` cycles, one for each beat
and two more after the last one. A first beat only takes the polygon's place in its batch.
Beat ``k`` (from ``k = 2``) writes the records of the previous beat's vertices ``v[2k-2]``
and ``v[2k-1]``, because each vertex needs the directions of the two edges on either side.
The first extra cycle writes the last beat's one or two vertices, and the second writes
``v[0]`` and ``v[1]``, which wait for the closing edge. The polygon is committed in the
second extra cycle. Rectangles therefore take four cycles each, and a long polygon one cycle
for every two vertices.

.. list-table:: Stage 2 cycles for a polygon of ``n`` vertices, ``L = ceil(n/2) - 1``
   :header-rows: 1
   :widths: 22 36 42

   * - Cycle
     - Vertex records written
     - Other work
   * - Beat 0
     - None
     - Admission, which may wait
   * - Beat 1
     - None
     -
   * - Beat ``k``, 2 to ``L``
     - ``v[2k-2]``, ``v[2k-1]``
     -
   * - First extra
     - ``v[n-2]``, ``v[n-1]`` (``n`` even) or ``v[n-1]`` (``n`` odd)
     -
   * - Second extra
     - ``v[0]``, ``v[1]``
     - Commit or rejection

Records of one cycle go to consecutive addresses, so each write is one vertex or a pair at
``address`` and ``address + 1``.

Chain finding
^^^^^^^^^^^^^

A vertical edge takes the direction of its neighbours when they agree. Otherwise it is a
minimum edge (left before it, right after it) or a maximum edge. Each vertex is then
classified by its incoming and outgoing edge, in the order of the polygon.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Incoming
     - Outgoing
     - Vertex record
     - Head pair
   * - right
     - right
     - ``next`` = ``v[i+1]``
     -
   * - left
     - left
     - ``next`` = ``v[i-1]``
     -
   * - left
     - right
     - Start only
     - Both heads at ``v[i]``, ``next`` = ``v[i-1]`` and ``v[i+1]``
   * - left
     - minimum
     - Start only
     - ``v[i]`` with ``next`` = ``v[i-1]``, ``v[i+1]`` with ``next`` = ``v[i+2]``
   * - minimum
     - right
     - Start only
     - (written with the previous vertex)
   * - right
     - left, maximum
     - ``end``
     -
   * - maximum
     - left
     - ``end``
     -

Indices are taken modulo ``n``. Every other pair of directions does not occur in a legal
polygon and gives a start-only record without heads. The head that follows the chain to
lower vertex indices is the even head of its pair (``head_write_data[63:0]``). At most one
pair is found per cycle, because a start cannot follow a start.

Heads of a polygon go to consecutive pairs of the open batch's side, from the batch's head
count on. Its vertices go to ``base + i`` modulo 1,024.

Batches, halves and sides
^^^^^^^^^^^^^^^^^^^^^^^^^

Admission happens in stage 2 on the first beat of a polygon whose count is in range and
whose first beat does not carry ``last``. It
follows the rules of section Batches and waits in stage 2 while any of these holds:

* a batch close is pending,
* no batch is open, and the start half or (for a polygon of more than 512 vertices) both
  halves are owned, no side is free, or the last close was less than three cycles ago,
* the polygon joins the open batch, takes it past 512 vertices, and the other half is
  owned.

A polygon that does not fit the open batch sets the close request and waits for the close.
The first free half after the half in which the previous batch ended opens the next batch.
If both sides are free, side A (0) is taken.

The close request is set by a polygon that does not fit, after a polygon that was alone in
its batch, after a polygon or drained beat that carries ``last`` and ``batch_end``, by
``FLUSH`` and by the idle timeout. The batch closes in the first cycle in which the request
is set, no write register holds a write, and stage 2 is not in an extra cycle. A batch that
holds no accepted polygon (because every polygon in it was rejected) is dropped at the
close. It gets no batch number, counts nothing, and frees its half and side at once.

The core applies ``FLUSH`` in the cycle in which ``cmd_flush`` is high. The flush belongs
after the last polygon whose first beat the port has taken by then, counting a first beat
taken in that cycle. A polygon waits from that beat until stage 2 admits it into a batch,
after any close that it waits for, or rejects it. The input buffer and both stages hold at
most four beats, so at most four polygons wait, and ingest keeps one flush mark for each of
them. When no polygon waits, the flush acts at once. Otherwise it marks the youngest waiting
polygon and acts when that polygon is admitted or rejected. A flush that acts while a batch
is open, or in the cycle in which the admitted polygon opens one, sets a flush flag. With no
batch open it does nothing. The flag makes the next admission a close, or closes the batch
as soon as ingest is idle between polygons. Every close clears the flag, so a flush that
acts while a close is pending joins that close. Idle means that a batch is open, no close is pending, the input
buffer and both stages are empty, no polygon is part way in at the port, and ``vtx_valid``
was low in the previous cycle. The timeout
counts idle cycles, restarts at any other cycle, and sets the close request when it reaches
``TIMEOUT``.

.. list-table:: Ownership
   :header-rows: 1
   :widths: 20 40 40

   * - Resource
     - Taken
     - Freed
   * - Half
     - When a batch opens, and when a polygon takes it past 512 vertices
     - By ``batch_done`` of the batch, or at the close of a dropped batch
   * - Side
     - When a batch opens
     - Handed to the sorter at the close
   * - Other side
     - By the sorter for a stored pass
     - When the pass ends

The sorter reports the free sides on ``side_free``. Both are free when it holds no batch.
When it holds one batch in its last pass, the side that the pass does not read is free.
Otherwise none is. The three-cycle wait after a close covers the hand-over and the
registered report.

A rejected polygon commits nothing. Its records and heads may already be written, but they
lie past the batch's counts, and later polygons overwrite them.

Merge sorter
^^^^^^^^^^^^

The sorter takes closed batches in order (at most two wait) and runs
``ceil(log_W(H))`` passes over each. Pass ``p`` (from 1) merges groups of ``W`` runs of
``W^(p-1)`` heads. Leaf ``i`` of group ``g`` takes run ``g*W + i``. A run that lies past the
last head is empty. Every leaf run ends with an end token, and a node passes an end token
once both its inputs have reached one. The merge tree and its FIFOs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Store
     - Size
     - Contents
   * - Leaf FIFOs
     - ``W`` x 4 x 65 bits
     - Heads and end tokens of each leaf's run, filled by the read pipeline.
   * - Node FIFOs
     - ``W - 1`` x 2 x 65 bits
     - Output of each two-input node. FIFO 1 is the root.
   * - Read pipeline
     - 2 stages
     - Read order, then the buffer access. The data reaches the leaves in the cycle after.

A node moves one entry a cycle when its own FIFO holds fewer than two entries and both
input FIFOs hold one. It takes the smaller key of two heads, the left one on a tie, or the
head when the other input shows an end token. Each leaf keeps a credit of free places,
including entries on their way through the read pipeline.

The read scheduler issues at most one order a cycle. In pass 1 it steps through the pairs of
the side, and pair ``j`` gives its even head and an end token to leaf ``2j mod W`` and its
odd head and an end token to the next leaf. Both leaves need two credits. Pairs past the last
head give end tokens only. In later passes it serves the lowest leaf of the group with at
least two credits, with a pair read while its run has heads left and with the end token
after that. The next group starts when every leaf of the group has sent its end token,
which costs one cycle.

Each stored pass writes the root output in pairs to the other side, from address 0, and
ends with the root's last end token. One cycle later the next pass starts from the side that
was just written. The last pass sends heads on ``head_valid``, ``head_data`` and
``head_batch_end`` under ``head_ready``, and its end token becomes the batch-end token. The
next batch starts in the cycle after the token is registered.

The passes of a batch need both sides, so they wait until the batch before has sent its
batch-end token, and ingest cannot open a batch while they run. The table gives the sorter's
own latency for a batch that finds it idle, with ``head_ready`` held high and ``W = 8``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Heads
     - Passes
     - Close to first head (cycles)
     - Close to batch-end token (cycles)
   * - 2 to 8
     - 1
     - 12
     - 12 + ``H``
   * - 16
     - 2
     - 47
     - 64
   * - 64
     - 2
     - 107
     - 171
   * - 128
     - 3
     - 331
     - 472
   * - 512
     - 3
     - 1,188
     - 1,700

A stored pass over ``H`` heads takes about ``H + H/W`` cycles in pass 1 and a few cycles
per group more in later passes, with about ten cycles to start.

Memories
^^^^^^^^

The chain store decodes each access to a bank by address bit 9 (half) and bit 0 (bank). A
pair write at ``address`` and ``address + 1`` always meets two banks, and ingest and the
sweep always work in different halves. The read address is taken straight from the sweep in
E1, the bank is registered with it, and the selected read data is registered at the end of
E2, so ``store_read_data`` holds the record from E3 until the next read.

Each side of the sort buffer is two macros with the same address, the even head in bank 0
and the odd head in bank 1, so one access moves an aligned pair. Ingest writes only the
open batch's side, and the sorter reads one side and writes the other. ``sort_read_data``
is the read side's macro outputs, chosen by the side registered with the read.

Both memories assert that no bank sees two accesses in one cycle. ``mcd_sram_256x64`` is the
only module that names ``fakeram_256x64``. It holds the macro's chip enable low while
``scan_en`` is high. The bench and gate-level runs use the project's own model of the macro
in ``tb/models``, with plain writes and the read data registered only on a read cycle.

Front-end signals
^^^^^^^^^^^^^^^^^

These signals connect the front-end units with each other, in addition to those of section
Internal interfaces. Each is driven by a register, except ``sort_read_data``, which is the
macro output.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Signal
     - From, to
     - Meaning
   * - ``head_write_enable``, ``head_write_side``, ``head_write_address[7:0]``, ``head_write_data[127:0]``
     - ingest, sort buffer
     - One head pair at pair address ``address`` of a side.
   * - ``batch_close_valid``, ``batch_close_side``, ``batch_close_heads[9:0]``, ``batch_close_number[7:0]``
     - ingest, sorter
     - One-cycle pulse at the close of a batch that holds polygons.
   * - ``side_free[1:0]``
     - sorter, ingest
     - Sides that a new batch may take.
   * - ``sort_read_enable``, ``sort_read_side``, ``sort_read_address[7:0]``
     - sorter, sort buffer
     - One pair read a cycle.
   * - ``sort_read_data[127:0]``
     - sort buffer, sorter
     - The pair read in the cycle before.
   * - ``sort_write_enable``, ``sort_write_side``, ``sort_write_address[7:0]``, ``sort_write_data[127:0]``
     - sorter, sort buffer
     - One pair written by a stored pass.

Throughput
^^^^^^^^^^

Ingest of a batch is hidden under the sweep of the batch before, because stage 2 takes at
most four cycles for three vertices (a triangle) and the sweep about three cycles a vertex. The stored passes are not hidden. On
the reference workload (4,809 vertices in eleven batches of 12 to 136 heads), the model gives
a first head 98 cycles after the first batch closes, and the sweep waits 200 to 300 cycles
between batches while the next batch's stored passes run. The whole model gives 3.16 cycles a
vertex, against the specification's limit of 4.0.
