Design review
=============

The plan of ``mcd`` was reviewed twice before design work, by reading only. Each review
worked concrete cases through the plan and reported the faults that it could show. Every
fault below was fixed in the plan or in the specification, and each one has a test or a run
that covers it. Bench runs are named as in the design description (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The sweep reads address 0x005 (bank 1) of batch k in the cycle in which ingest of
       batch k+1 writes 0x204 and 0x205. One macro port, two accesses, and the wait depends
       on address bits that the model cannot see.
     - serious
     - The chain store is two halves of two banks interleaved on address bit 0. Each batch
       fills its own half, so ingest writes never meet a sweep read.
     - ``batches`` and ``random`` (back-to-back beats over a running sweep, against the
       model), with the chain store's assertion that no bank sees two accesses in a cycle.
   * - R2
     - The split polygon (0,0), (100,100), (40,90), (100,120), (0,130) needs a
       cross-product compare at the insert, and its trapezoid leaves in cycle 9.
     - serious
     - Trapezoids go to the emitter in E2 from state at E1. Insert places are prepared ahead
       in relation bits, and a wait for them is a stall before E1.
     - ``directed`` (that polygon and splits with diagonal and curved edges) and the figure
       ``event_to_trap_cycles`` over all trace runs.
   * - R3
     - The event queue held table positions, which move when an insert shifts the table.
     - serious
     - Each chain has a stable 5-bit tag in the table and the queue, and E1 finds the entry
       by tag.
     - ``directed`` and ``random`` against the model, and the sweep's assertion that every
       queue tag names a live entry.
   * - R4
     - A zig-zag of 1,024 vertices fills the sort side and the batch never closes. A comb of
       17 teeth needs 34 chains.
     - serious
     - Admission reserves ``n`` heads. Count, frame, heads and table errors abandon the
       polygon, count it and set a sticky status bit.
     - ``errors`` (each case followed by good polygons, against the model).
   * - R5
     - ``VLIMIT`` of 1,024 is written, then the core alone is reset. The core returns to 512
       while the bank reads 1,024, and a command in the toggled word fires twice.
     - serious
     - The control word is held and sent again after either side leaves reset. Commands
       cross as pending bits.
     - ``resets`` and ``crossing`` (each reset in mid-traffic and in each cycle of a
       transfer, then a read-back and a batch that uses the limit).
   * - R6
     - ``vtx_ready`` stays high for the synchronizer depth after ``rst_core_n`` falls, and an
       AHB write in the first cycle after the fabric reset is lost.
     - serious
     - The synchronized core reset gates ``vtx_ready`` and ``trap_valid``. ``ahb_hresetn``
       resets the bank directly.
     - ``resets`` (beats offered in every cycle around each core reset edge, an AHB access
       in the first cycle after ``ahb_hresetn`` rises).
   * - R7
     - The kit's model of ``fakeram_256x64`` ORs writes and starts unknown.
     - serious
     - The project's own memory model writes plainly. The design reads no word that its
       batch has not written.
     - Gate-level runs from random starts (sign-off check ``gatesim``) and the four-state
       run.
   * - R8
     - A 12 um channel leaves rows of 8 um, which get no taps.
     - minor
     - Channels are at least 18 um wide.
     - The placement tap rule at sign-off and the floorplan check of channel widths.
   * - R9
     - The L-shape (0,0), (10,0), (10,5), (5,5), (5,10), (0,10) closes a trapezoid of zero
       width at x = 5.
     - minor
     - Trapezoids of zero width are not sent.
     - ``directed`` (the L-shape and a 45-degree octagon, against the model).
   * - R10
     - The idle timeout can close a batch inside a polygon, and a new limit can land in an
       open batch.
     - minor
     - The timeout counts only between polygons, and the limit is sampled when a batch
       opens.
     - ``batches`` (a timeout case and a limit change in mid-traffic).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A compare already in flight returns after its entry's edge was rewritten and marks
       the stale relation bit valid, so the next insert lands on the wrong side.
     - serious
     - Each compare carries its entry's chain tag. A compare dies when its entry is
       rewritten or removed, or when the head-queue front changes, between issue and result.
     - The reference model's own test (its ``stale_compare`` polygon, which fails without the
       rule), and ``directed`` (the same polygon, against the model and the bench's own
       decomposition).
   * - S2
     - A fabric reset during a control transfer tears the held word, and the core can take
       a limit of 1,536.
     - serious
     - Held transfer words are never reset, and a word is loaded only after the other side
       has withdrawn the previous request, also for the resend after a reset.
     - ``crossing`` (``ahb_hresetn`` in each cycle of a transfer, then the limit in use).
   * - S3
     - Asynchronous assertion of ``rst_core_n`` reaches ``vtx_ready`` and ``trap_valid``
       inside a neighbour's setup window.
     - serious
     - Assertion is synchronized too, and only the synchronizer's output resets the core
       and gates the ports.
     - ``resets`` (no transfer in any cycle while the core is in reset), and the timing of
       ``rst_core_n`` as an asynchronous input.
   * - S4
     - A command written during or just after a core reset is answered OKAY and lost.
     - serious
     - Commands are held as pending bits on the fabric side until the core acknowledges
       them.
     - ``resets`` (``FLUSH`` written during a core reset is applied afterwards).
   * - S5
     - The sweep cannot send an abort beat for a polygon that ingest rejected, and the tag of
       the next polygon was open.
     - serious
     - A polygon rejected by ingest uses no tag and sends no beat. Only a polygon that the
       sweep abandons sends an abort beat.
     - ``errors`` (a polygon with a count of 2 between two good ones).

Found during implementation
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - A comb of 18 teeth whose heads arrive with gaps. The sweep took the next event while
       its head queue was empty, although a start of the same polygon with a smaller key was
       still in the sort pipeline, and the comb lost its notches.
     - serious
     - The sweep chooses an event only while its head queue holds a head or the batch's end
       token.
     - The reference model's own test with gaps between heads, and ``random`` (random
       back-pressure against the model).
