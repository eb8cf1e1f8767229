Design review
=============

The plan of ``mcd`` was reviewed twice before design work, by reading only. Each review
worked concrete cases through the plan and reported the faults that it could show. Every
fault below was fixed in the plan or in the specification, and each one has a test or a run
that covers it, or is marked open. A third review read the signed-off block and its records.
Reviews of the idle notice, of its specification, of the plan for a 1 GHz grade and of the
plan for the compact derivative follow, with those of the spare pool and of the flush
placement. Bench runs are named as in the design description
(``+test=NAME``).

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

Closure review
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - C1
     - The outline of the RTL freeze was bound only by the project's own goal on the die
       area, outside the specification's limits.
     - minor
     - The specification's limits hold the die-area goal (30,382.0 to 30,383.0 um2), and
       the project's own copy is gone, so the figure is bound once.
     - Sign-off checks ``lock`` and ``goals`` (runs 08 to 10).
   * - C2
     - The worst functional setup slack at SS fell from +61.8 to +28.8 ps between runs 03
       and 04, and the cause was not traced.
     - moderate
     - Traced to repair at a setup margin of 0 ps: the comparator's full-adder chains lost
       60 ps in their cells while clock skew and wires stayed the same. Repair now targets
       a margin of 60 ps at placement, after the tree and at global route.
     - Run record Setup margin, and ``make path-report`` (+114.2 ps at SS in runs 08 to
       10).
   * - C3
     - The README gave one functional setup figure for both clocks.
     - minor
     - Each clock's worst setup and hold slack in each mode and corner is taken from the
       sign-off report (``make clock-slack``).
     - README timing table, from run 10.
   * - C4
     - The flow had no ECO stage: the routed database went straight to fill and extraction.
     - moderate
     - A scripted stage (``flow/eco.tcl``) extracts the routed wires, times both modes at
       SS and FF, repairs what only they show, reroutes the changed nets and extracts again.
     - ``make eco-test`` (a planted setup miss and a planted shift hold miss, closed and
       routed clean), and every ``make signoff`` (nothing to repair in runs 08 to 10).
   * - C5
     - The planned size of about 50,000 cells was not corrected after synthesis gave
       61,730.
     - minor
     - The cells of each unit and of the sweep's parts are counted by ``make unit-cells``,
       and the specification gives the corrected size.
     - Pinfish-MCD specification, section Planned size (synthesis of run 02).
   * - C6
     - The layout picture showed the routed wires over everything, so the SRAMs and units
       could not be seen.
     - minor
     - The picture shows the cells coloured by unit, the SRAM outlines with their names and
       the pin sides, without the wires.
     - ``make picture``, on the layout of run 10.
   * - C7
     - The CI script named the synthesis, layout and equivalence tools by their commands.
     - minor
     - The presence check of those tools is a target in the tools include
       (``make tools-present``), which the CI script reaches through make.
     - Every CI run.
   * - C8
     - The README and the integration notes called the whole SRAM power of 43.4 mW assumed.
     - minor
     - The figure is split into the 24 mW that the specification assumes (3 mW for each
       SRAM) and the part that the timer gives the SRAM instances from their view.
     - Sign-off power report of run 10, quoted in the README and the integration notes.

Review of ECO 1
---------------

The change request for the idle notice (``STATUS.DONE``) was reviewed before it was made,
by reading the request against the requirements, the specification and the RTL of release
1.0. Its findings were fixed in the request itself, and the fixes are in the specification
(Pinfish-MCD specification, section Idle notice) and in the interface description.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The last trapezoid beat moves at core edge ``E``. A ``DONE`` set from the synchronized
       busy flag reaches the fabric side about 5 fabric cycles before ``TRAPEZOIDS`` counts
       the beat, so one read can show ``DONE`` set and ``TABLE_ERR`` clear after an abandoned
       last polygon.
     - serious
     - The idle pulse is made in the core only once every event has reached the counters,
       and travels in the counter copy with the counts and error flags.
     - ``idle`` (a read of ``STATUS`` and all eight counters at the first read that shows
       ``DONE``, with and without an abandoned last polygon, and every read judged against
       the visibility window).
   * - E2
     - In sustained traffic the next batch opens two cycles after the last closes, so the busy
       flag never falls and a notice for each batch never comes.
     - serious
     - ``DONE`` marks the channel going idle, not the end of a batch.
     - ``idle`` (``DONE`` clear in every read of six batches back to back, set once at the
       end; set after each of twelve batches followed by a gap, with and without the
       enable).
   * - E3
     - ``rst_core_n`` falls one or two cycles after the last beat, and the fall of busy from
       finished work and the one from the reset pass the synchronizers in an order that
       depends on the clock phase.
     - serious
     - The reset clears the pulse and its flags, the fabric side drops the notice of a copy
       taken while it sees the core in reset, and the specification gives the window in
       which either outcome is allowed.
     - ``idle_resets`` (the reset at its minimum length from ``E - 4`` to ``E + 8`` and from
       ``E + 21`` to ``E + 24``, judged by the stated window).
   * - E4
     - The released netlist is flat and shares the read-data decode and the pending bit
       across module borders, so a separate synthesis of the changed modules cannot give the
       cells to remove.
     - serious
     - The gate change is derived from the fan-in cones of the changed flops in the released
       netlist and in a flat synthesis of the patched RTL, and only cells whose whole fanout
       lies inside those cones are removed.
     - The frozen figures of the ECO's sign-off against targets set from that derivation,
       and its ``equiv`` and ``rtl`` checks.
   * - E5
     - A driver of release 1.0 writes 0xFFFFFFFF to ``IRQ_EN``, and on 1.1 the first idle
       raises a level interrupt that its handler never clears.
     - minor
     - The interface description and the integration notes say that bit 4 was reserved in
       1.0 and that reserved bits must be written as zero.
     - ``idle`` (enables 0xF leave ``ahb_irq`` as in 1.0) and ``registers`` (reserved bits
       of ``IRQ_EN`` and ``STATUS`` updated for bit 4).

Review of the patched specification
-----------------------------------

The specification with the idle notice was then reviewed by reading only, by one reviewer who
had no part in it and was given the requirements, the change request and the patched
specification. It found no serious fault. Each finding below was fixed in the specification,
and one more fault, found by the testbench before that review, heads the table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The last beat moves during ``ahb_hresetn`` and the reset ends about 30 core cycles
       later. A copy loaded before the reset waits through it and is the first taken after
       it, so the notice arrives in the second copy and ``DONE`` sets 12 fabric cycles after
       the release, where the specification said it stays clear.
     - serious
     - The fabric side drops the idle flags of the first two copies after ``ahb_hresetn``
       (``idle_primed``), and the specification derives the window around the release.
     - ``idle_resets`` (releases swept over the end of work, judged by the window).
   * - F1
     - ``TRAPEZOIDS`` wraps its low half with the last beat and the next polygon's first beat
       is taken at ``E + 2``. The only low cycle of the busy flag is not settled, so no notice
       comes, against the stated gap bound.
     - moderate
     - The gap bound is ``E + 2``, or ``E + 3`` with such a wrap, and the shortest gap is one
       settled cycle.
     - ``idle`` (gaps at ``E + 1``, ``E + 2``, ``E + 3`` and ``E + 6``). The wrap is not tested.
   * - F2
     - The gap bound depended on an edge that the text did not fix, and one reading of it
       gives no idle cycle at ``E + 2``.
     - moderate
     - The edges are given: a beat taken at ``A`` raises ``ingest_busy`` at ``A + 1`` and
       ``core_busy`` at ``A + 2``, which falls at ``E + 3``.
     - ``idle`` (both sides of the bound, measured at the ports).
   * - F3
     - An error of work that spans ``ahb_hresetn`` travels in the first copy after the
       reset, whose error flags are skipped, and a read shows ``DONE`` with the error bit
       clear.
     - moderate
     - The interface description says that after ``ahb_hresetn`` the error bits cover only
       the second and later copies, and that ``DONE`` then guarantees the counters.
     - Not tested.
   * - F4
     - A ``CLEAR`` applied between the end of work and the copy with the notice, or a later
       core reset, leaves ``DONE`` set with zero counters.
     - minor
     - The guarantee holds until a ``CLEAR`` or a core reset restarts the counters, and the
       ``CLEAR`` case is stated.
     - Not tested.
   * - F5
     - The shadow lag was stated as ``6 Tf + 4 Tc``, while the mechanism allows
       ``8 Tf + 4 Tc``, and the copy period ignored carries.
     - minor
     - Both figures are corrected, with a core cycle for each carry. The interface's 16 fabric
       cycles still hold.
     - The bench's counter reads, which allow the interface's lag of 16 fabric cycles.
   * - F6
     - A core reset that outlasts ``ahb_hresetn`` moves the two dropped copies after its
       end, and the interface row did not say so.
     - minor
     - The row names the condition and the outcome.
     - Not tested.
   * - F7
     - The first copy after ``ahb_hresetn`` is taken at ``H + 7 Tf``, not ``H + 8 Tf``, so
       work ending at ``H + 13`` can set ``DONE``.
     - moderate
     - The bounds are derived from ``H + 7 Tf``: no ``DONE`` up to ``H + 11``, ``DONE`` from
       ``H + 14``.
     - ``idle_resets`` (60 releases; clear up to ``H + 12.6`` and set from ``H + 14.3``).
   * - F8
     - The write-1 row did not say which phase of the write meets the set.
     - minor
     - The row names the data phase.
     - ``idle`` (36 trials of the write-1 race).
   * - F9
     - A core reset can take the last copy again and set an error bit that software cleared,
       as in release 1.0.
     - minor
     - Stated as the behaviour of release 1.0, which the change does not alter.
     - Not tested.
   * - F10
     - A batch closed by ``FLUSH`` or the timeout still ends with a beat, and the 23-cycle
       figure was not derived.
     - minor
     - The row names work of rejected polygons only, and the figure is derived.
     - ``idle`` (count, frame and timeout endings, 13 cases).
   * - F11
     - By the text, ``BUSY`` could fall between two slow beats of one rejected polygon.
     - minor
     - The text names ``input_mid``, which holds the flag while a polygon is part way in.
     - The ``BUSY`` check of every run.
   * - F12
     - The stated ``BUSY`` check ignored the synchronizer lag after the first beat.
     - minor
     - The check window is given as ``2 Tc + 4 Tf`` after the first beat until the last beat.
     - The ``BUSY`` check of every run.

Review of the plan for a 1 GHz speed grade
------------------------------------------

The plan for a 1 GHz grade of the block (the same pins, outline and stream cycles, the idle
notice folded into the sources, and a testbench locked before the speed work starts) was
reviewed by reading only, by one reviewer who had no part in it, against the requirements,
the architecture plan, the grade's draft limits and the specification, constraints and run
records of release 1.1. The plan was then split in two. The sources, specification and
testbench are first made to hold at both core clocks, and the speed work follows with the
testbench locked.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The windows of the idle notice were derived with the fabric period at twice the core
       period and written in core cycles. At 1.0 ns against 2.353 ns two copies can load
       13.4 ns apart, ``DONE`` can first be read about 30 core cycles after the end of work
       rather than 26, and a testbench that counts 26, 23, ``E + 21`` and ``H + 14`` fails
       (``idle_resets``: a last beat 14.1 core cycles after ``H`` left ``DONE`` clear).
     - serious
     - The specification states every window and each reset's minimum length as a function
       of both periods, with a table at 850 MHz and at 1 GHz, and the testbench computes
       them from the core period that it is given and the fabric period.
     - The twelve runs at both core periods: ``make check-function`` (850 MHz) and
       ``make check-function-1g`` (1 GHz) in every landing.
   * - G2
     - With the grade's limits in the lock, ``lock`` fails at the commits of releases 1.0
       and 1.1, which hold neither file, so their rebuild beside the lock fails.
     - serious
     - Each release is rebuilt from a clean checkout of its own commit, and the README gives
       each release's commit, command and last rebuild run.
     - The table of releases in the README.
   * - G3
     - The core is 28,889 um2 and the design fills 53.3% of it at the floorplan against the
       54% starting utilization, which leaves 204 um2. A faster comparator with 40% more
       cells would take all of it.
     - moderate
     - The speed work prefers threshold swaps, which keep the footprint, to restructuring
       and upsizing, and reports the starting utilization of every attempt.
     - The run record 1 GHz grade: synthesis against 1.000 ns gave 53.5% at the floorplan
       (``make utilization-check``), and the period was met with threshold swaps and sizing
       by repair alone, without a change to the RTL.
   * - G4
     - At 1 GHz every power term grows by 1000/850, so 54.5 mW becomes about 64 mW and the
       drop about 1.82% of the 2% limit.
     - moderate
     - None in the block. The grade's limits scale the assumed SRAM power to 3.53 mW. The
       integration notes give the die the rest of the 2% on each rail, for each release and
       grade (Drop budget of the die).
     - The sign-off ``ir`` check on the grade's layout: 1.82% at 64.2 mW (run 16, an
       estimate).
   * - G5
     - After the fold the bench has twelve runs, the sign-off maximum, so the open tests of
       release 1.1 cannot be added as runs, and mutants redrawn by a later RTL change could
       not get better tests under a locked testbench.
     - moderate
     - The open tests are added inside the twelve runs before the testbench is locked, and
       CI keeps coverage and mutants.
     - ``make check-function`` runs coverage and mutants in every landing.
   * - G6
     - The post-route ECO stage's test plants its miss by editing the literal period 1176.5
       and is sized for +114 ps of slack, which matches neither the grade's constraints nor
       its slack.
     - minor
     - The test times the routed copy as the stage does and plants its misses from the
       worst slack of ``clk_core``: the core period of the constraints in use is shortened
       by the setup slack plus 20 ps, and the hold uncertainty in scan shift is raised by the
       hold slack at FF plus 10 ps. The stage's report must show both misses before repair,
       within 5 ps of those sizes, and none after. The stage repairs setup to a 10 ps margin.
     - ``make eco-test`` in every landing, on the layout built with the 1 GHz constraints:
       -20.0 ps and -10.0 ps planted, +9.5 ps and +4.6 ps after (run 16's layout). A planted
       40 ps ended at -10.7 ps there and passed at 850 MHz (+9.3 ps), so the stage closes
       about 20 ps on the grade's layout.
   * - G7
     - A difference of pins or pin order in the grade's abstract against release 1.0's would
       only be listed, though the grade must drop into the same slot.
     - minor
     - A pin or outline difference fails ``make signoff`` and ``make release``: their
       layout checks compare the built abstract with a table of release 1.0's
       (``make abstract-check``).
     - ``make abstract-check`` on the head's layout and on release 1.0's rebuilt abstract,
       both equal to the table byte for byte, and ``make abstract-check-test`` (a moved pin
       and a wider outline fail, a changed obstruction passes with a note).
   * - G8
     - ``cells = 100000`` can be read as the planned size, with a bar of 1.5 times it.
     - minor
     - None. The grade's limits keep the released setting, twice the first estimate of
       50,000 cells.
     - Sign-off's ``size`` check.

Review of the windows at both grades
------------------------------------

Restating the windows of the idle notice and of the resets in both clock periods brought out
four faults of the earlier text (W1 to W4). The restated specification was then reviewed by
reading only, by one reviewer who had no part in it and was given the requirements, the
plan for the 1 GHz grade and the changed sections, and who worked concrete cases at both
grades (H1 to H7). Each fault was fixed in the specification and the interface description,
or in the constraints where named. The runs that cover them run at both core periods.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The last beat waits in the emitter (``trap_ready`` low, or beats queued ahead of it).
       The busy flag then falls at ``E + 2`` and the notice is kept at ``E + 3``, so a read
       10.0 core cycles after ``E`` at 850 MHz shows ``DONE``, against the stated earliest of
       11 cycles.
     - serious
     - The busy flag falls two or three edges after the last beat, and no read that ends
       within ``4 Tc + 3 Tf`` after ``E`` shows ``DONE``.
     - ``idle`` and ``idle_resets``, every read judged by the window.
   * - W2
     - A low-half wrap with the last beat was said to move every bound one cycle later. It
       never moves the notice past ``E + 4``, so the bounds with a wrap were too loose in
       some rows and wrong in others.
     - moderate
     - Only the earliest ``DONE`` moves, to ``5 Tc + 3 Tf``, and work without a final beat
       gets its own wrap figure.
     - ``idle`` (three wraps of ``TRAPEZOIDS``, with the next beat at ``E + 1``, at
       ``E + 2`` and with nothing after it).
   * - W3
     - ``rst_core_n`` must stay low for ``6 Tc + 4 Tf``, which is 15.41 ns at 1 GHz, and the
       minimum of 16 core cycles gives 16.0 ns, 0.59 ns of margin.
     - moderate
     - The minimum is the longer of 16 core cycles and 8 fabric cycles, 18.82 ns at both
       grades (19 core cycles at 1 GHz).
     - ``resets``, ``crossing`` and ``idle_resets``, which apply the reset at that length.
   * - W4
     - The fabric side drops the notice of a copy that a core reset makes it take again only
       if it sees the reset no later than the copy's toggle, which changes one core cycle
       later. The crossing bound of one core period lets the two wires differ by a whole
       period, and a simulation with a delayed reset wire set ``DONE`` twice from one notice.
     - serious
     - The functional constraints bound both wires to half a core period.
     - Sign-off's ``slack`` check of the bound (run 14), not a simulation of the netlist.
   * - H1
     - Work that ends with an abort beat. The sweep stays busy while it drops the rest of the
       polygon, so the notice comes at ``E + 5`` for the shortest case and at ``E + 51`` or
       later for a comb of 80 heads abandoned at its 17th insert, and every window counted
       from ``E`` fails.
     - serious
     - The windows from ``E`` hold only for work that ends with a trapezoid beat of the last
       polygon taken. Other work is timed from the first read that shows ``BUSY`` clear
       (``6 Tc + 7 Tf``).
     - ``idle`` (abandoned last polygons judged by the window from ``BUSY``).
   * - H2
     - A rejected polygon taken at or before ``E`` brings no beat but keeps the core busy up
       to 30 cycles and more after ``E``, so the notice comes after every window counted
       from ``E``.
     - serious
     - As for H1: work in which a polygon is taken after the one that ends it, by ``E + 1``,
       is timed from ``BUSY``.
     - ``idle`` (rejected polygons after a batch, and batches of rejected polygons closed by
       ``FLUSH`` or the timeout).
   * - H3
     - The window of work without a final beat was stated with no exception for resets. A
       fabric reset that drops the copy with the notice leaves ``DONE`` clear for good.
     - moderate
     - The window holds without resets, and the reset windows are stated for such work from
       the beats that it takes.
     - ``idle_resets`` (rejected polygons after a core reset that outlasts the fabric reset).
   * - H4
     - The table said ``CORE_RESET`` stays set until the control word has been sent again.
       It falls within ``3 Tf`` of the core leaving reset, well before ``PENDING``.
     - moderate
     - ``CORE_RESET`` follows the core reset within ``3 Tf`` at each edge, and ``PENDING``
       stays set until the word has been sent again.
     - ``resets`` (``CORE_RESET`` read during and after each core reset).
   * - H5
     - The derivation of ``PENDING`` after ``ahb_hresetn`` added up to ``18 Tf + 8 Tc``,
       against its stated total of ``17 Tf + 8 Tc``.
     - minor
     - The handshake's share is ``8 Tf + 4 Tc``, and the total stands.
     - ``resets`` (``PENDING`` polled after each reset and held to 32 fabric cycles plus
       the polling reads' latency).
   * - H6
     - The fabric-reset row said that work ending before ``H + 7 Tf - 2 Tc`` never sets
       ``DONE``, though work that ended well before the reset sets it before the reset. The
       interface said that ``DONE`` keeps its value over a core reset, though a notice in
       flight can set it during the reset.
     - minor
     - Both rows say what a read after the reset shows.
     - ``idle_resets`` (core and fabric resets around the end of work).
   * - H7
     - The copy period was given as 6 to 12 core cycles where the first bound is exclusive,
       and the fabric reset's derivation had the core clear an acknowledge that only the
       fabric side's request withdraws.
     - minor
     - 7 to 12 core cycles, and the acknowledge falls within ``4 Tc`` of the first fabric
       reset edge. No figure changed.
     - None needed.

Review of the compact derivative's plan
---------------------------------------

The plan of the compact derivative's floorplan (Pinfish-MCD specification, section Compact
outline) was reviewed by reading only, before it was filed, with findings D1 to D5. The rows
are numbered from D because the closure review's rows are C1 to C8. The plan's sections on
the floorplan were then reviewed once more by reading and by measuring attempt A's layout, by
a reviewer who had no part in them, with findings D6 to D11.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Release 1.0's abstract has 17 ``VDD`` and 18 ``VSS`` straps on M9, 155.5 um long. No
       grid on a core of 146.88 um can match them, so a comparison with release 1.0's
       abstract fails every compact layout.
     - serious
     - Signal pins are compared with release 1.0's. Supply pins are checked against the
       compact grid's own rule (M9, 1.6 um wide, at a pitch of 10.8 um, across the core, both
       nets present).
     - ``make compact-abstract-check-compact`` and its test
       ``compact-abstract-check-compact-test`` (a missing supply strap, two swapped signal
       pins, a ``vtx_*`` pin below its span, a die over the cap and a missing abstract fail).
       Attempt A's abstract passes.
   * - D2
     - At the requirements' 54% the cells and SRAMs need 28,646 um2 of core. The largest core
       under the cap has 24,429 um2 and gives 63.3%, so a check of 54% fails every compact
       floorplan.
     - serious
     - The derivative has its own window of 63.0% to 64.0%, in the specification, the
       utilization check and the README's column for 3.0. Releases 1.0 to 2.0 keep 54%.
     - ``make compact-utilization-check`` and ``make utilization-window-test`` (release 2.0's
       floorplan fails the compact window, and the compact floorplan fails release 2.0's).
   * - D3
     - A check of the order alone passes all 130 ``vtx_*`` pins placed in order beside the
       sort buffer cluster, with the SRAMs between them and ingest.
     - moderate
     - The spans are kept and checked. ``clk_core`` and ``rst_core_n`` enter within 2 um of
       the middle of the west edge, every ``vtx_*`` pin lies above the sort buffer cluster's
       halo, and ``scan_*`` and ``test_mode`` lie in the gap between the clusters less the
       halos.
     - The floorplan check (``make compact-flow-check``) and
       ``make compact-flow-check-pins-test`` (a ``vtx_*`` pin moved to y = 40 um fails, as it
       did on attempt A's placement), and the spans of the abstract check.
   * - D4
     - A further layout sequence with its own synthesis would take ``make check`` past 20
       minutes.
     - moderate
     - CI runs the compact placement and its early sign-off from the shared synthesis
       (``make ci-compact early-compact``), as a sixth sequence that starts after release
       2.0's global placement.
     - CI's time (see the README).
   * - D5
     - The limits of the derivative gave the cap on the die area without its origin.
     - minor
     - The comments of the locked limits say that the cap is 85% of release 2.0's die of
       30,382.39 um2.
     - None needed.
   * - D6
     - The plan placed the merge sorter's leaves above the west cluster and kept the channel's
       tracks as on release 2.0. On attempt A's placement 833 of the 1,044 leaf cells lay in
       the sort buffer's channel and 211 in the gap, none above the cluster, and the cells
       filled 68.8% of the channel's rows and 64.0% of the gap's (release 2.0: 61.7% and
       45.2%). Attempt A's tightest area of global routing lay in that channel.
     - moderate
     - The plan places the leaves where the layouts put them, gives the channel's vertical
       tracks against the read data and names the channel and the gap as the densest rows.
     - Global and detailed routing of the final layout (run record Compact derivative):
       no gcell edge short of its full tracks and 0 violations, and the sign-off
       ``routing`` and ``drc`` checks.
   * - D7
     - The IR estimate scaled release 2.0's drop by the count and length of the M9 straps,
       but the sign-off ``ir`` check feeds every M9 strap over its full length, so neither
       weighs in it. Attempt A, estimated at 1.69% on ``VDD``, measured 2.06% at a clock
       buffer at the east end of the chain store's channel, 10.7 um of rail from the only
       M5 strap in those rows, over the specification's 2%.
     - moderate
     - The drop is derived from the way down from the straps, above all the rails between
       the M5 straps that the SRAM halos cut. The channels (18.38 um) and the gap
       (19.946 um) are set so that a strap reaches both ends of the rows in the gap and in
       the sort buffer's channel, and no cell of the chain store's channel is more than
       7.4 um from its strap.
     - The sign-off ``ir`` check on attempt A (2.06%, failed) and on the final layout in
       ``make signoff-compact`` (run record Compact derivative).
   * - D8
     - The insertion delay was estimated by scaling release 2.0's 281.5 ps with the distance
       to the die's far corner, but release 2.0's latest clock pin is an SRAM of the sort
       buffer near the root's edge, so the scaling has no basis.
     - minor
     - The plan gives the measured figure only.
     - ``make compact-clock-check`` in ``make layout-checks-compact``.
   * - D9
     - ``flow/pin_compact.py`` moved clock and reset by a whole number of tracks and did not
       check their 2 um window. On a core of 179.28 x 136.08 um ``rst_core_n`` would land
       2.004 um from the middle, and only the floorplan check after placement would find
       it.
     - minor
     - The script stops on a clock or reset pin outside 2 um of the middle.
     - ``make pin-table-compact-test`` in CI (the script refuses that core).
   * - D10
     - The plan said that the floorplan check holds the utilization window and the spans
       table. It checks the settings' window and the placed utilization, and takes its pin
       bounds from the SRAMs' places. The measured share is held only by the utilization
       check, and the spans table only by the abstract check.
     - minor
     - The plan says which check holds which bound.
     - None needed. The bounds agree on the final layout (both checks pass).
   * - D11
     - ``set aspect 1.2`` in the compact settings has no effect on an outline fixed by
       ``FLOW_CORE_SIZE``, yet the floorplan check prints it as the aspect ratio.
     - minor
     - None. The same check measures the die's aspect ratio (1.129) on its own line.
     - None needed.

Four budgets were found tight but not shown to fail. The final layout (attempt C, signed off
in run 19) and attempt A give the following figures for them:

* The placed utilization ends near 68% against the floorplan check's ceiling of 70%. The
  floorplan check measured 65.7% after placement repair, and the final design area of
  16,535 um2 fills 67.7% of the core (attempt A: 66.2% and 67.4%).
* The density of the free rows after repair comes near release 2.0's target of 0.62. The cells
  fill 60.4% of the free rows after placement repair and 63.2% at the end, against the
  target of 0.66.
* The post-route ECO stage closes about 20 ps on the 1 GHz layout (``make eco-test``, run
  16). On the final layout the stage found nothing to repair, with +59.3 ps of setup at SS and
  +12.7 ps of hold at FF, and sign-off measured +79.0 ps and +12.5 ps. ``make eco-test`` has
  not been run on the compact layout.
* The standard cells' current per um2 of row is about 1.26 times release 2.0's. Attempt A's
  drop was 2.06% on ``VDD`` and failed (row D7). With the channels and gap set from the strap
  positions, run 19 measured 1.70% on ``VDD`` and 1.42% on ``VSS``.

Review of the spare pool
------------------------

The specification's section Spare cells (Pinfish-MCD specification) was reviewed by reading
and by modelling the grid on run 19's layout, by one reviewer who had no part in it and was
given the requirements and the section.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The compact settings held another mix and other minimum totals than the section: one
       ``INVx2``, no ``AO32`` or ``OA33``, an ``SDFHx1`` of the L flavour, and
       ``inverter 60 nand_nor 50 and_or 50 xor 12 mux 26 flop 14``. A build would place two
       AND-OR cells per group, 84 at 42 groups against twice ECO 1's 86, and pass the check
       on its minimum of 50, with groups 4.482 um wide instead of the 5.67 um of the pitch
       derivation.
     - serious
     - The section is the reference. It gives the mix with the settings' class keys and the
       minimum totals as the settings hold them, and the settings follow it.
     - ``make compact-spare-check`` (class counts against the mix and the minimum totals)
       and ``make compact-spare-check-test`` (a short class count fails), in the release 3.1
       sign-off run.
   * - S2
     - The class totals counted ECO 1's gates, not the spare cells that build them. Each
       ``AND2`` or ``OR2`` needs an inverter besides its ``NAND2`` or ``NOR2``, so twice
       ECO 1 needs 108 inverters, and 42 groups held 84 (the ``BUFx2`` can't invert).
       ECO 1's AND-OR and OR-AND gates take 65 spare cells, not 43. The groups needed for
       twice (27 and 22) and the margin drawn from them were wrong.
     - moderate
     - The demand is counted in spare cells (inverters 108, NAND and NOR 32, AND-OR and
       OR-AND 130, flops 14). A third ``INVx2`` replaces the ``BUFx2``, which makes the group
       5.616 um and 1.516 um2. The 41 groups hold 123 inverters and 164 AND-OR and OR-AND
       cells, and 36 groups meet twice ECO 1.
     - ``make compact-spare-check`` (minimum totals of 108 and 130) and
       ``make compact-spare-check-test`` (a short class count fails).
   * - S3
     - The rule added a 42nd group for four cells that global placement had left on top of
       an SRAM of the chain store, not in its channel (106 cells had their centre on an SRAM
       at that stage). The 41 groups of the grid reach every free row site and every cell of
       the final placement within 16.88 um.
     - minor
     - Reach is tested over the sites of the free rows, which gives 41 groups. The region
       table and every total are given for 41 groups.
     - ``make compact-spare-check`` (reach of every standard cell) in the release 3.1
       sign-off run.
   * - S4
     - A used spare keeps its ``spare_`` name, but every rule treated the prefix as unused.
       The equivalence proof removed every spare and left the fixed net undriven, the
       floorplan check passed over every spare flop, and the spare check failed a used
       spare's inputs, load and clock.
     - moderate
     - A spare is unused while its output has no load and every input is on its group's
       tie cell. The check's tie, load, clock and chain rules apply to unused spares only,
       the proofs remove only unused spares, and the section says which checks run after a
       metal-only fix. The spare check and the equivalence script read the used spares from
       one list (``flow/spares_used.txt``, or the fix's own through ``SPARE_USED``), and the
       script stops on an unlisted spare with a load.
     - The rule is in ``make compact-spare-check``. ``make compact-spare-used-test`` and
       ``make compact-spare-equivalence-test`` show a listed used spare passing and an
       unlisted loaded one failing, in the check and in the preparation of the proof, and
       ``make compact-spare-proof-test`` proves a netlist with three listed spares. No
       metal-only fix has been made.
   * - S5
     - The scan and reset of a used spare flop were not specified. ECO 1 stitched its seven
       flops (Integration notes, section Test), while the spare check forbids a spare flop
       on a chain.
     - moderate
     - A used spare flop stays off the chains, the fix's configuration lists it, and the
       floorplan check counts it as a stated exception, at the cost of its scan test. No
       flop of the design has a reset pin. Reset enters through the D logic, which ECO 1's
       99 logic cells include, so the demand already covers it.
     - The rule is in ``make compact-spare-check``. No metal-only fix has been made, so the
       path for used spares is not exercised.
   * - S6
     - Twice ECO 1 needs eight fabric flops, but only six groups lie within 20 um of a
       ``clk_fabric`` flop. The next two are 22.2 and 26.8 um away.
     - minor
     - The section states the limit of six. A fix that needs more takes spare flops up to
       about 27 um away, with longer wires, and no flop is added.
     - The specification (no test).
   * - S7
     - The check rules could not be tested as written. The group centre was undefined once
       detailed placement had legalized its cells, the area rule gave no denominator and
       said both 1% and about 1%, and the 20 um radius was stated four times.
     - minor
     - Each rule is stated once in the section's Checks. The centre is the mean of the
       group's cell centres, the cells tested are the standard cells other than taps, fill
       and spares, and the area rule divides by the area of the same cells.
     - ``make compact-spare-check`` and ``make compact-spare-check-test`` (a missing group
       fails the reach rule).
   * - S8
     - The margins of the placement density target in Compact outline (6 and 3 points) left
       out the pool, which adds 0.36 points to the density of the free rows.
     - minor
     - Compact outline gives the margins with the pool, 5.3 points after placement repair
       and 2.4 at the end.
     - The specification (no test).

Review of the flush placement
-----------------------------

The placement of ``FLUSH`` behind the last polygon taken at the port (Pinfish-MCD
specification, section Batches, halves and sides) and ``PENDING`` during a core reset were
reviewed by reading, by one reviewer who had no part in them and was given the requirements,
the specification and the interface description.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Polygon A closes its batch with ``batch_end``, and polygon P, taken right behind it,
       waits for a side. ``FLUSH`` applies in that wait. The ``CMD`` text said that a flush
       with no polygon taken since the last close does nothing, while the specification
       closes the next batch after P.
     - serious
     - ``CMD`` says that nothing closes only when every polygon taken by then is in a closed
       batch or rejected.
     - ``+test=batches`` (flush A).
   * - K2
     - ``FLUSH`` applies while a close is pending. The specification did not say that the
       close clears the flush flag, so the next polygon could get a batch of its own.
     - moderate
     - Every close clears the flag, and a flush that acts while a close is pending joins it.
     - ``+test=batches`` (flush quiet: ``FLUSH`` during and right after a polygon with
       ``batch_end``).
   * - K3
     - The flag turns P's admission into a close of the open batch, and a second ``FLUSH``
       has marked P. Whether that refused admission uses up P's mark was unstated.
     - moderate
     - A mark acts only when its polygon is admitted into a batch, after any close that it
       waits for, or rejected.
     - The specification. Two commands with marks on different polygons are not tested at
       the ports.
   * - K4
     - The cycle in which the core applies a command was named in two ways, and the
       interface gave software no rule for a ``FLUSH`` write that meets first beats.
     - moderate
     - The core applies ``FLUSH`` in the cycle of ``cmd_flush``. Requests that meet gives
       the outcome before the write's data phase and after a read with ``PENDING`` clear,
       and leaves the outcome in between free.
     - ``+test=batches`` (flush A and B apply the command between those two points).
   * - K5
     - A polygon admitted and then rejected for a frame error leaves its batch open with no
       accepted polygon. A ``FLUSH`` drops that batch and ``BUSY`` clears, which "does
       nothing" did not say.
     - minor
     - ``CMD`` says that such a batch is dropped without a batch number.
     - ``+test=idle`` (``FLUSH`` after a lone rejected polygon ends the work) and
       ``+test=batches`` (no batch number after rejected polygons).
   * - K6
     - The internal interface table and the batch rules still gave the old flush rule or
       left out a first beat in the command's own cycle.
     - minor
     - Both follow the section Batches, halves and sides.
     - The specification (no test).
   * - K7
     - The interface said that ``PENDING`` is set during a core reset, while the
       specification promised it only in reads that show ``CORE_RESET``.
     - minor
     - ``STATUS`` gives both. ``PENDING`` takes the same synchronized reset that
       ``CORE_RESET`` shows, so no read can separate them.
     - ``+test=registers`` (reads in every fabric cycle through six core resets).
