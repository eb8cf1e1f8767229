Clocks, resets and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block has two clocks that have no phase relation. ``clk_core`` runs every unit but the
register bank, and ``clk_fabric`` runs the register bank (``mcd_regs``) and the fabric side
of the crossing unit (``mcd_cdc``). Every register has a synchronous reset, because no ASAP7
scan flop has an asynchronous one. Flops that sample the other clock's signals stand only in
the synchronizer wrapper (``mcd_sync``) and the reset synchronizer (``mcd_reset_sync``).

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - Frequency
     - Reset
     - Registers
   * - ``clk_core``
     - 850 MHz, or 1 GHz in the faster grade
     - ``core_reset``
     - Every core unit, the core side of ``mcd_cdc``
   * - ``clk_fabric``
     - 425 MHz in both grades
     - ``ahb_hresetn``
     - ``mcd_regs``, the fabric side of ``mcd_cdc``

In the figures below, ``Tc`` is the core period (1.1765 ns at 850 MHz, 1.000 ns at 1 GHz) and
``Tf`` the fabric period (2.3529 ns). The two grades run the same RTL. The vertex and trapezoid
streams keep their cycle-by-cycle trace at both grades, because everything between them runs
on ``clk_core``, and the reference model's port trace counts core cycles, so it is the same at
any core period. What the register bank shows (``BUSY``, ``DONE``, the counters, the error
bits, ``PENDING`` and ``CORE_RESET``) crosses into ``clk_fabric`` and is timed in fabric cycles.
It appears within the windows derived below, which are given as formulas in ``Tc`` and ``Tf``,
with their values at both grades in Windows at both grades.

A two-flop synchronizer passes a level to its output within three periods of its own clock:
one to the first sampling edge, one more when that stage goes metastable, and one for the
second stage. Counting a whole period for the metastable flop also covers the delay of the
crossing wire, as long as the wire and the flop's aperture stay within one period of the
receiving clock. The lower bounds assume that a first flop never takes a value before it
changes.

Core reset synchronizer
^^^^^^^^^^^^^^^^^^^^^^^

``rst_core_n`` may change at any time. It goes through the D inputs of two flops on
``clk_core``, so both its assertion and its release are synchronized and ``core_reset`` is a
register output. ``core_reset`` rises on the second or third rising edge of ``clk_core``
after ``rst_core_n`` falls, and falls on the second or third edge after it rises. It is the
only reset of the core units, and it also gates ``vtx_ready`` and ``trap_valid`` in the top
module. Neither port therefore offers or takes a beat in a cycle in which the core units are
in reset, and both change only on clock edges, as the neighbouring blocks expect.

In test mode (``test_mode`` high) the first flop is passed by, and ``core_reset`` follows
``rst_core_n`` one edge later. The tester then drives ``rst_core_n`` in step with the clock.

``ahb_hresetn`` is released synchronously to ``clk_fabric`` by the system, as AHB-Lite
requires, and resets the fabric registers directly. An access whose address phase lies in
the first cycle after ``ahb_hresetn`` rises is therefore taken.

Resets
^^^^^^

Each reset clears its own domain only. The other domain keeps running, and the AHB-Lite bus
answers every access with no wait state whatever the core does. Both clocks must run during
either reset.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - 
     - Core reset alone
     - Fabric reset alone
   * - Registers
     - The register bank keeps every value. The counters restart from zero, and the shadows
       read zero once the next copy has crossed.
     - Every register takes its reset value. The shadows read zero until the first copy has
       crossed, then the core's counts.
   * - Control word
     - The core returns to ``VLIMIT`` 512 and ``TIMEOUT`` 256, takes a word whose transfer
       was under way when the reset began, then receives ``CTRL`` again.
     - The core keeps its word, or completes the transfer that was under way, then receives
       the reset value of ``CTRL``.
   * - Commands
     - A pending command is held and applied after the core leaves reset.
     - A pending command is dropped. One that the core was already taking may still be
       applied.
   * - ``STATUS``
     - ``CORE_RESET`` is set from within ``3 Tf`` after ``core_reset`` rises until within
       ``3 Tf`` after it falls. ``PENDING`` is set in every cycle that shows ``CORE_RESET``
       and stays set until the word has been sent again.
     - Errors of the first counter copy after the reset do not set the sticky bits.

The core has the word that ``CTRL`` holds within 20 fabric cycles after the later of the two
resets ends, and ``STATUS.PENDING`` clears within 32 (see Control word for the derivation).
At power-up, you assert both resets together, each for at least its minimum length.

Reset lengths
"""""""""""""

The minimum lengths follow from what each reset must clear. Each is stated so that it holds
at both grades.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Reset
     - Minimum low time
     - Derivation
   * - ``rst_core_n``
     - The larger of 16 ``clk_core`` cycles and 8 ``clk_fabric`` cycles, which is 18.8 ns at
       both grades (16 core cycles at 850 MHz, 19 at 1 GHz)
     - The counter copy handshake must come to rest before the core leaves reset, so that
       the core's first copy after the reset never meets an acknowledge still in flight.
       ``core_reset`` rises at edge ``R`` and clears the copy toggle one edge later. The
       fabric side sees the toggle settle within ``3 Tf`` and takes at most one more copy at
       the next fabric edge, so its acknowledge is final by ``R + Tc + 4 Tf``. It reaches the
       core within ``3 Tc``, so ``core_reset`` must stay high until ``R + 4 Tc + 4 Tf``.
       ``core_reset`` follows ``rst_core_n`` on the second or third edge at both ends, which
       can take ``2 Tc`` off its length. ``rst_core_n`` must therefore be low for
       ``6 Tc + 4 Tf``, which is 16.5 ns (14 core cycles) at 850 MHz and 15.4 ns at 1 GHz.
       The rule covers ``6 Tc + 4 Tf`` at any ratio of the clocks, because ``16 Tc`` does when
       ``Tc`` is at least ``0.4 Tf`` and ``8 Tf`` does when ``Tc`` is at most ``2/3 Tf``. It
       leaves 2.4 ns of margin at 850 MHz and 3.4 ns at 1 GHz, where 16 core cycles alone would
       leave 0.6 ns. The same length keeps the reset visible at the fabric side until the copy
       that the reset makes it take again has been taken (see Idle pulse).
   * - ``ahb_hresetn``
     - 6 ``clk_fabric`` cycles (14.1 ns) at both grades
     - The fabric registers need one edge. When both resets start together, the core reset
       clears the copy toggle and busy flag within ``4 Tc``. The acknowledge is not cleared by
       the core reset, but falls within ``4 Tc`` of the first fabric reset edge, once the
       reset has withdrawn the request. The fabric synchronizers show all three within a
       further ``3 Tf``. That is ``4 Tc + 3 Tf``, 5 fabric
       cycles at 850 MHz and 4.7 at 1 GHz, and one cycle or more is left as margin.
       Handshakes that a fabric reset cuts short are covered separately by the 7-cycle wait
       after release (see Control word), so a fabric reset alone would need one cycle.

Control word
^^^^^^^^^^^^

The core takes ``VLIMIT``, ``TIMEOUT`` and the commands as one held word of 29 bits by a
four-phase request and acknowledge handshake. Ingest uses the control values from the next
batch that it opens, and a command reaches ingest as a one-cycle pulse in the cycle after the
core takes the word.

1. The fabric side loads the held word from ``CTRL`` and the pending commands, and raises the
   request one cycle later.
2. The core takes the word on the rising edge of its synchronized request and raises its
   acknowledge.
3. The fabric side sees the acknowledge and withdraws the request.
4. The core sees the request fall and lowers its acknowledge.

A new word is loaded only after the fabric side has seen the acknowledge fall, so the held
word never changes while the core can take it. The word is sent again after a write of
``CTRL``, after a command is written, after ``ahb_hresetn``, and while the fabric side sees the
core in reset. It is loaded only once the core is out of reset.

A reset of either side must not tear the word. In the failing case, software raises
``VLIMIT`` from 512 to 1,024, the request crosses, and ``ahb_hresetn`` returns the register
to 512 just as the core takes the word. Because bits 10 and 9 change together, a reset held
word could reach the core as 1,536. The rules that prevent this are:

* The held word has no reset, so ``ahb_hresetn`` never changes it.
* After ``ahb_hresetn`` rises, the fabric side starts no handshake for 7 cycles. A request
  that the reset cut short can still be taken by the core, whose acknowledge then falls by
  ``4 Tc`` after the first reset edge and shows at the fabric side ``3 Tf`` later. That is
  ``4 Tc + 3 Tf``, 5 fabric cycles at 850 MHz and 4.7 at 1 GHz, which the wait covers even
  for a one-cycle reset.
* The resend after either reset follows the same four steps, so it too waits until the core
  has lowered its acknowledge.
* In a core reset the core's acknowledge may fall but not rise. A word that the core took just
  before the reset stays acknowledged, and a word requested during the reset is taken after
  it.

After ``ahb_hresetn``, with the core out of reset, the word is loaded at ``H + 7 Tf``, where
``H`` is the first fabric edge that sees ``ahb_hresetn`` high. It is requested one cycle later
and taken within ``4 Tc``, so the core holds it by ``H + 8 Tf + 4 Tc``. ``PENDING`` falls when
the handshake is back at rest, ``8 Tf + 4 Tc`` after that, and a read shows it one cycle later,
by ``H + 17 Tf + 8 Tc``. After ``rst_core_n`` the slowest case is a word whose request was under
way when the reset began. The core takes it on the edge after ``core_reset`` falls, by ``4 Tc``
after ``rst_core_n`` rises, the handshake ends ``4 Tc + 8 Tf`` later, and the word is then sent
again as above. The core holds ``CTRL`` by ``12 Tc + 10 Tf`` after ``rst_core_n`` rises, and a
read shows ``PENDING`` clear by ``16 Tc + 19 Tf``.

.. list-table::
   :header-rows: 1
   :widths: 40 24 18 18

   * - After the later reset
     - Bound
     - 850 MHz
     - 1 GHz
   * - Core holds ``CTRL``, after ``ahb_hresetn``
     - ``4 Tc + 8 Tf``
     - 10.0 ``Tf``
     - 9.7 ``Tf``
   * - Core holds ``CTRL``, after ``rst_core_n``
     - ``12 Tc + 10 Tf``
     - 16.0 ``Tf``
     - 15.1 ``Tf``
   * - A read shows ``PENDING`` clear, after ``ahb_hresetn``
     - ``8 Tc + 17 Tf``
     - 21.0 ``Tf``
     - 20.4 ``Tf``
   * - A read shows ``PENDING`` clear, after ``rst_core_n``
     - ``16 Tc + 19 Tf``
     - 27.0 ``Tf``
     - 25.8 ``Tf``

These are within the 20 and 32 fabric cycles of Resets at both grades.

Commands
^^^^^^^^

A write of ``FLUSH`` or ``CLEAR`` sets a pending bit on the fabric side. It is cleared only by
``ahb_hresetn``, or when the held word that carries it is loaded, after which the handshake
delivers it. The core applies each command that it takes once (``cmd_flush`` is a one-cycle
pulse to ingest, and ``CLEAR`` zeroes the counters in the next cycle). A command taken in the
cycle in which ``core_reset`` rises has no lasting effect, because the reset clears the same
state. A command written during a core reset, or just after it while the fabric side still
sees the reset, is held until the core is out of reset. A second write of a command while the
first is still pending joins it.

Counter copies
^^^^^^^^^^^^^^

The eight 32-bit counters count in the core and wrap. The event pulses are registered first,
and each counter adds in two 16-bit halves with the carry registered between them, so a
counter shows an event two core cycles after its pulse. The core copies all counters, with
four flags that record errors of each kind since the last copy, into a held copy register
and toggles a request. It makes no copy while a carry between the halves is pending. The
fabric side takes the copy into its shadows when it sees the toggle change, and toggles its
acknowledge. The core makes the next copy when the acknowledge matches its toggle. The
handshake runs freely, and reads never wait on the core.

A counter can change just after a load. The next load follows within ``4 Tf + 4 Tc`` (see
Copy period), it is taken ``4 Tf`` after that, and a read shows the shadow one fabric cycle
later. A read therefore shows a counter's value at most ``4 Tc + 9 Tf`` after it changes, which
is 11.0 fabric cycles at 850 MHz and 10.7 at 1 GHz, plus one core cycle for each carry that
holds a load back. That is within the 16 fabric cycles that the interface allows.

The copy register has no reset, and the core loads it only when the fabric side has taken the
previous copy. A core reset clears the toggle and stops the copies until the core leaves
reset. The fabric side waits 7 cycles after ``ahb_hresetn`` before it takes a copy, for the
same reason as for the control word. A sticky error bit of ``STATUS`` is set when a copy
brings an error flag of its kind, except for the first copy after ``ahb_hresetn``.

Idle notice
^^^^^^^^^^^

The idle notice (``STATUS.DONE``) is made in the core and carried in the counter copy, so
that it never reaches the fabric side ahead of the counts and error flags of the work that it
reports. In the figures below, ``E`` is the rising edge of ``clk_core`` at which the last
trapezoid or abort beat of the work moves, and times are counted from it. A read is placed
at the fabric edge at which its address phase ends. It shows ``CTRL``, ``IRQ_EN`` and the
sticky bits of ``STATUS`` as they stand just after that edge, and the counters, ``BUSY`` and
``CORE_RESET`` as they stood before it.

Busy flag
"""""""""

The core's busy flag (``core_busy`` in ``mcd_cdc``, and ``STATUS.BUSY`` after the fabric
synchronizer) is the registered OR of the ingest and sweep flags. It covers a batch from its
first beat to its last output beat without a gap, because each unit holds its flag until the
next one has taken the work:

* Ingest registers ``ingest_busy`` at the edge after the one at which it takes a beat, and
  holds it while a beat is in its buffer or pipeline, while a polygon is only part way in at
  the port (``input_mid``), while a batch is open and while a closed batch has not been
  reported done by the sweep (``done_count``). The merge sorter therefore needs no flag
  of its own, because every pass of a batch lies between its close and the end token that
  the sweep takes after the last head.
* The sweep takes the end token only when its table is empty and no step is under way, so
  every trapezoid of the batch is in the emitter by then. Its flag covers the head queue,
  the table, a running step, an abandoned polygon being dropped and the emitter.
* The emitter counts as busy while its FIFO, its output register or its skid buffer holds a
  beat, so the flag stays high while ``trap_ready`` is held low.

A beat taken at edge ``A`` raises ``ingest_busy`` at ``A + 1`` and ``core_busy`` at ``A + 2``.
The beat passes the input buffer and both stages before ingest can lower its flag, so
``core_busy`` falls no earlier than ``A + 5``. The emitter keeps the sweep busy until the last
output beat moves at ``E``, so ``core_busy`` falls at an edge ``D`` no earlier than ``E + 2``.

When the last beat is a trapezoid and ingest has nothing else to do, the sweep lowers its flag
at ``E + 1`` and ``D`` is ``E + 2`` or ``E + 3``. Ingest lowers its flag two cycles after the
sweep reports the end token. When the last beat leaves the emitter as soon as it is offered,
that is the later flag and ``D`` is ``E + 3``. When the last beat has waited in the emitter,
because ``trap_ready`` was low or beats were queued ahead of it, ingest has already lowered
its flag and ``D`` is ``E + 2``.

``D`` comes later in two cases, and then it cannot be bounded from ``E``:

* The last beat is an abort beat. After the abort the sweep still drops the remaining heads of
  the abandoned polygon, one a cycle, and then takes the end token. When the last polygon of a
  closed batch is abandoned at the insert of its last head pair, the abort beat moves at
  ``E`` three cycles after the abort starts, the two heads are dropped meanwhile, the end
  token is taken in the cycle after ``E``, and ``D`` is ``E + 4``. A polygon of 80 heads that
  is abandoned at its 17th insert leaves 48 heads to drop, and ``D`` is ``E + 50`` or later.
* Ingest is still busy with a polygon that produces no output beat. Such a polygon is one
  that ingest rejects, and it keeps ``core_busy`` high until at least five cycles after its
  last beat is taken. A polygon with a vertex count of 2,000 and ``last`` clear on its first
  beat, for example, holds ``input_mid`` until its last beat.

``STATUS.BUSY`` follows through the fabric synchronizer within ``3 Tf``. A read whose address
phase ends more than ``2 Tc + 4 Tf`` after the first beat of the work, and before its last beat
moves, reads ``BUSY`` set. After ``D``, ``BUSY`` reads set up to ``D + 3 Tf`` at the latest and
clear only in reads that end after ``D + 2 Tf``.

Idle pulse
""""""""""

A flag ``core_work`` is set while the core is busy. The core is settled in a cycle in which
``core_busy`` is low, no event pulse is on its way to the counters and no carry between
counter halves is pending. The idle pulse is high in a settled cycle with ``core_work`` set,
which clears ``core_work``, and ``idle_seen`` keeps it from the edge ``N`` at which that cycle
ends until the next counter copy takes it, as the error flags are kept. ``N`` is called the
notice edge below.

The last trapezoid beat's count event is registered in ``mcd_cdc`` in the cycle from ``E + 1``
to ``E + 2``, and when the low half of ``TRAPEZOIDS`` wraps with it, its carry is pending from
``E + 2`` to ``E + 3``. So ``N`` is ``D + 1``, except that the wrap moves it to ``E + 4`` when
``D`` is ``E + 2``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Busy flag falls at
     - ``N`` without a wrap
     - ``N`` with a wrap at the last beat
   * - ``D = E + 3``
     - ``E + 4``
     - ``E + 4``
   * - ``D = E + 2``
     - ``E + 3``
     - ``E + 4``

When the work ends with a trapezoid beat while ingest has nothing else to do, ``N`` therefore
lies from ``E + 3`` to ``E + 4``, and a wrap never moves it past ``E + 4``. The reference
model gives the cycle of
each pulse (``run`` with a list for ``notices``), which is the cycle that ends at ``N``. It is
``E + 4`` for every trace case that ends in an idle core, except ``traffic``, whose last beat
met a queue in the emitter and whose pulse ends at ``E + 3``.

The event of an abort beat (``TABLE_ERRORS``) reaches its counter by ``E`` and its carry is done
by ``E + 1``. In general ``N`` is ``D + 1``, or ``D + 2`` when a carry is pending in the cycle
after ``D``, because every event pulse of ingest and the sweep comes in a cycle in which its
unit is busy. ``N`` therefore lies from ``E + 3`` to ``D + 2`` for any work with an output beat,
and is ``A + 6`` or later for any beat of the work taken at ``A``.

The windows that count from ``E`` need ``N`` at ``E + 4`` at the latest. They apply to work that
ends with a trapezoid beat, which is work whose last output beat at ``E`` is a trapezoid of the
last polygon taken on the vertex stream by edge ``E + 1``. No polygon after it can then hold
ingest busy, and polygons before it have left ingest long before ``E``. Every other piece of
work is timed from reads of ``BUSY`` (see Other work). That covers work whose last output beat
is an abort beat, work in which another polygon follows the last output polygon on the vertex
stream by edge ``E + 1``, and work whose polygons were all rejected.

A core reset clears ``core_work`` and ``idle_seen``, so a fall of the busy flag that the reset
causes makes no pulse. The counter copy register keeps its value over a core reset, and the
reset clears the copy toggle, so the fabric side may take the last copy again. The fabric
side therefore ignores the idle flag of any copy that it takes while it sees the core in
reset. The reset is seen no later than the toggle change that it causes, because both pass
the same synchronizer and the toggle changes one core cycle after the reset. This holds while
the two wires into ``u_sync_fabric`` differ in delay by less than one core period less the
flop's aperture (see Crossings). The minimum length of ``rst_core_n`` keeps the reset visible
until that copy is taken.

Copy period
"""""""""""

After a copy is loaded at edge ``L``, the fabric synchronizer shows the toggle within ``3 Tf``
and the fabric side takes the copy at the next fabric edge ``C``, with
``L + 2 Tf < C <= L + 4 Tf``. A read whose address phase ends at the fabric edge after ``C``
is the first to show what the copy brought. The acknowledge reaches the core within ``3 Tc``,
and the core loads the next copy at the next core edge, more than ``2 Tc`` and at most
``4 Tc`` after ``C``, unless a carry holds it back by a cycle. Once the core is settled, two
loads are therefore more than ``2 Tf + 2 Tc`` and at most ``4 Tf + 4 Tc`` apart (7 to 12 core
cycles at 850 MHz, where ``2 Tf + 2 Tc`` is exactly 6 cycles, and 6.7 to 13.4 ns at 1 GHz).

End of work
"""""""""""

The first copy that carries the notice is loaded at edge ``L1``, after ``N``. The copy before
it was loaded at ``N`` or earlier, and no carry is pending in the cycle that ends at ``N`` to hold
a load back, so ``L1`` follows within a copy period and ``L1 <= N + 4 Tc + 4 Tf``. The fabric side takes it more
than ``2 Tf`` and at most ``4 Tf`` after ``L1``, and the read that ends one fabric cycle later
shows ``DONE``.

* For any work with an output beat, no read whose address phase ends at or before
  ``E + 4 Tc + 3 Tf`` shows ``DONE``, because ``N`` is at least ``E + 3`` and ``L1`` at least
  ``E + 4``. When the last beat is a trapezoid that wraps the low half of ``TRAPEZOIDS``, ``N`` is
  at least ``E + 4`` and the bound is ``E + 5 Tc + 3 Tf``.
* For work that ends with a trapezoid beat, every read whose address phase ends at or after
  ``E + 8 Tc + 9 Tf`` shows ``DONE``, which is ``N + 4 Tc + 4 Tf`` for the load, ``4 Tf`` for
  the crossing and ``Tf`` for the read, with ``N`` at ``E + 4``. A wrap does not change this
  bound. Other work gets the bound of Other work instead.

Between the two, the first read that shows ``DONE`` depends on the phase of the clocks, on
the copy in flight and on metastable first flops. A read that shows ``DONE`` also shows
``BUSY`` clear for the same end of work, because it ends after ``D + 2 Tc + 3 Tf``, while the
last read that shows ``BUSY`` set ends by ``D + 3 Tf``.

Other work
""""""""""

Work that does not end with a trapezoid beat cannot be timed from ``E``, because ``D`` can come
any number of cycles after it (see Busy flag). Such work is timed from the first read that
shows ``BUSY`` clear. Only reads that end more than ``2 Tc + 4 Tf`` after the first beat of the
work, or after a read that showed ``BUSY`` set, count, and earlier reads do not.

A read shows ``BUSY`` clear only when it ends after ``D + 2 Tf``, and ``N`` is at most ``D + 2``.
Every read from ``N + 4 Tc + 9 Tf`` on shows ``DONE``, so every read that ends ``6 Tc + 7 Tf`` or
more after the first read that shows ``BUSY`` clear shows ``DONE``. The rule holds for any work,
including work that ends with a trapezoid beat, as long as neither reset is asserted from the
first beat of the work until ``DONE`` shows. With a reset in that time, Fabric reset and Core
reset near the end of work give the windows. A reset can make ``DONE`` never set for such work,
for example when a fabric reset drops the notice of a rejected polygon taken just after it, even
though ``BUSY`` reads clear after the reset.

Gaps between work
"""""""""""""""""

The notice is kept in the core until a copy takes it, so any settled cycle after work makes
one notice, however short the gap that follows. The shortest gap that sets ``DONE`` is
therefore one settled core cycle with ``core_busy`` low, and it is counted in core cycles at
both grades. After a closed batch ``core_busy`` is low from ``D``, and a next beat taken at
``A`` raises it again at ``A + 2``.

* For any work with an output beat, a beat taken at ``E`` or earlier raises ``core_busy`` at
  ``E + 2`` or earlier, so the flag never falls and the two pieces of work count as one. The
  combined work is then timed as a whole, by Other work when the later polygon brings no output
  beat.
* For work that ends with a trapezoid beat, a beat taken at ``E + 2`` or later leaves
  ``core_busy`` low in the cycle that ends at ``E + 4``, which is settled also after a wrap, so the
  earlier work gets its notice.
* For work that ends with a trapezoid beat, a beat taken at ``E + 1`` gets a notice for the
  earlier work only when ``D`` is ``E + 2`` and no counter wraps at the last beat, because the one
  low cycle is then settled.
* For any work, a beat taken at an edge after a read that shows ``BUSY`` clear (counted as in
  Other work) lets the earlier work get its notice. That read ends after ``D + 2 Tf``, so the beat
  is taken after ``D`` and ``core_busy`` stays low until after ``D + 2``.

Work that ends with an abort beat has no edge counted from ``E`` from which a next beat always
lets ``DONE`` set. In the shortest case of Busy flag, ``D`` is ``E + 4`` and the beat must be taken
at ``E + 3`` or later.

Fabric reset
""""""""""""

The counter copies run freely, so a copy that the core loaded before ``ahb_hresetn`` can wait
through the reset, and the second copy after the reset can still carry a notice of work that
ended before it. The fabric side therefore drops the idle notices of the first two copies that
it takes after ``ahb_hresetn`` (``idle_primed``), where the error flags skip only the first.
Every notice of work that ended before the release is then dropped.

``H`` is the first fabric edge that sees ``ahb_hresetn`` high. The wait counter counts down from
7 at ``H`` and reaches zero at ``H + 6 Tf``, and the fabric side takes the first copy at
``H + 7 Tf``. The core loaded that copy during the reset or before, because it sees the cleared
acknowledge within ``4 Tc`` of the first reset edge and its toggle shows at the fabric side
``3 Tf`` later, before ``H + 6 Tf``. The acknowledge reaches the core, which loads the second
copy at ``L2``, after ``H + 7 Tf + 2 Tc`` and by ``H + 7 Tf + 4 Tc``. A notice kept before
``L2`` travels in the first or second copy and is dropped, and one kept at ``L2`` or later
travels in the third or a later one and sets ``DONE``.

* Work that ends with a trapezoid beat at ``E`` at or before ``H + 7 Tf - 2 Tc`` sets no
  ``DONE`` that is visible after the reset, because ``N`` is at most ``E + 4``. Work that ended
  well before the reset may have set ``DONE`` before it, and the reset clears it.
* Any work whose last output beat moves at or after ``H + 7 Tf + Tc`` always sets ``DONE``,
  because ``N`` is at least ``E + 3``.
* Any work with a vertex beat taken at or after ``H + 7 Tf - 2 Tc`` always sets ``DONE``,
  because ``N`` is at least ``A + 6``. This covers work whose polygons were all rejected.
* Otherwise ``DONE`` may or may not set. Other work gets no bound below which it never sets,
  because its ``N`` cannot be bounded from the ports.

These bounds hold when the core is out of reset by ``H + 3 Tf - Tc``, which is the case when
``rst_core_n`` is high from before ``H``. When the core leaves reset later, at the edge ``X`` at
which ``core_reset`` falls, its toggle is held at zero until then. Its first copy is loaded at
``X + 1`` and taken by the later of ``H + 7 Tf`` and ``X + Tc + 4 Tf``, so a notice kept at or
after the later of ``H + 7 Tf + 4 Tc`` and ``X + 5 Tc + 4 Tf`` always sets ``DONE``. For any work
with an output beat that is ``E`` at or after the later of ``H + 7 Tf + Tc`` and
``X + 2 Tc + 4 Tf``, and for any work with a vertex beat taken at ``A`` at or after the later of
``H + 7 Tf - 2 Tc`` and ``X + 4 Tf - Tc``.
``X`` is the second or third core edge after ``rst_core_n`` rises. A polygon takes far longer
than ``2 Tc + 4 Tf`` from its first beat to its last trapezoid (27 core cycles for a rectangle
in the reference model), so only rejected polygons, whose notice comes a few cycles after their
beat, can end early enough to be dropped.

The error flags skip only the first copy, so after a fabric reset the error bits cover the
errors of the second and later copies. A core reset can also make the fabric side take the
last copy again, and its error flags then set their bits once more, while its idle flag is
dropped.

Core reset near the end of work
"""""""""""""""""""""""""""""""

Let ``S`` be the first rising edge of ``clk_core`` at which ``rst_core_n`` is low. The
synchronized ``core_reset`` rises at ``R``, which is ``S + 1``, or ``S + 2`` when the first flop
goes metastable. The core loads no copy at an edge after ``R`` and clears ``idle_seen`` at
``R + 1``, so the notice reaches the fabric side only in a copy loaded after ``N`` and by ``R``.

* For any work with an output beat and ``S`` up to ``E + 1``, ``R`` is at most ``E + 3``, which
  is not after ``N``, so no copy carries the notice and ``DONE`` never sets. When the last beat is
  a trapezoid that wraps the low half of ``TRAPEZOIDS``, this holds up to ``S = E + 2``. For any
  work with a vertex beat taken at ``A`` it holds up to ``S = A + 4``, because ``N`` is at least
  ``A + 6``.
* The copy with the notice is loaded by ``N + 4 Tc + 4 Tf`` and taken by ``N + 4 Tc + 8 Tf``. The
  fabric side sees ``core_reset`` at a fabric edge after ``R + Tf`` and drops notices only from
  the edge after that, so a copy taken by ``R + Tf`` keeps its notice. With ``R`` at least
  ``S + 1``, ``DONE`` always sets for ``S`` at or after ``N + 3 Tc + 7 Tf``. For work that ends
  with a trapezoid beat ``N`` is at most ``E + 4``, so that is ``S`` at or after
  ``E + 7 Tc + 7 Tf``, or in core edges ``S`` from ``E + 21`` at 850 MHz and from ``E + 24`` at
  1 GHz. For any work, ``N`` is before ``r + 2 Tc - 2 Tf``, where ``r`` is the end of the first
  read that shows ``BUSY`` clear (counted as in Other work), so ``DONE`` always sets for ``S`` at
  or after ``r + 5 Tc + 5 Tf``.
* For ``S`` between these bounds, the outcome depends on the phase of the two clocks and on the
  copy in flight, and ``DONE`` may or may not set. Either way a read that shows ``DONE`` also shows
  the counts of the finished work.

Windows at both grades
""""""""""""""""""""""

Each window below is derived in the section named in its row. Times count from the edge named,
with ``Tf`` at 2.3529 ns in both grades. Core cycles are given where a testbench counts them,
and a bound that falls between two core edges must be compared as a time.

.. list-table::
   :header-rows: 1
   :widths: 36 22 21 21

   * - Window (section)
     - Formula
     - 850 MHz (``Tc`` 1.1765 ns)
     - 1 GHz (``Tc`` 1.000 ns)
   * - No read shows ``DONE`` that ends this soon after ``E``, for any work with an output
       beat (End of work)
     - ``4 Tc + 3 Tf``
     - 11.76 ns, 10 cycles
     - 11.06 ns
   * - The same when the last beat is a trapezoid that wraps the low half of ``TRAPEZOIDS``
     - ``5 Tc + 3 Tf``
     - 12.94 ns, 11 cycles
     - 12.06 ns
   * - Every read that ends this long after ``E`` shows ``DONE``, for work that ends with a
       trapezoid beat, with or without a wrap (End of work)
     - ``8 Tc + 9 Tf``
     - 30.59 ns, 26 cycles
     - 29.18 ns
   * - Every read that ends this long after the first read with ``BUSY`` clear shows ``DONE``,
       for any work with no reset (Other work)
     - ``6 Tc + 7 Tf``
     - 23.53 ns, 20 cycles
     - 22.47 ns
   * - Next beat that always lets ``DONE`` set, and last one that never does, for work that ends
       with a trapezoid beat (Gaps between work)
     - ``E + 2``, ``E``
     - ``E + 2``, ``E``
     - ``E + 2``, ``E``
   * - Next beat that always lets ``DONE`` set, for any work
     - after a read with ``BUSY`` clear
     - the same
     - the same
   * - Core reset, ``S`` up to which ``DONE`` never sets, for any work with an output beat, and
       for any work with a beat taken at ``A`` (Core reset near the end of work)
     - ``E + 1``, ``A + 4``
     - ``E + 1``, ``A + 4``
     - ``E + 1``, ``A + 4``
   * - Core reset, ``S`` from which ``DONE`` always sets, for work that ends with a trapezoid
       beat
     - ``E + 7 Tc + 7 Tf``
     - 24.71 ns, ``E + 21``
     - 23.47 ns, ``E + 24``
   * - Core reset, ``S`` from which ``DONE`` always sets, after the end of the first read with
       ``BUSY`` clear, for any work
     - ``5 Tc + 5 Tf``
     - 17.65 ns, 15 cycles
     - 16.76 ns
   * - Fabric reset, last beat up to which no ``DONE`` is visible after the reset, after ``H``,
       for work that ends with a trapezoid beat (Fabric reset)
     - ``7 Tf - 2 Tc``
     - 14.12 ns, 12 cycles
     - 14.47 ns
   * - Fabric reset, last output beat from which ``DONE`` always sets, after ``H``, for any work
     - ``7 Tf + Tc``
     - 17.65 ns, 15 cycles
     - 17.47 ns
   * - The same, after ``X`` when the core leaves reset later
     - ``2 Tc + 4 Tf``
     - 11.76 ns, 10 cycles
     - 11.41 ns
   * - Fabric reset, vertex beat from which ``DONE`` always sets, after ``H``, for any work
     - ``7 Tf - 2 Tc``
     - 14.12 ns, 12 cycles
     - 14.47 ns
   * - The same, after ``X`` when the core leaves reset later
     - ``4 Tf - Tc``
     - 8.24 ns, 7 cycles
     - 8.41 ns
   * - Every read that ends later than this after the first beat, and before the last beat
       moves, shows ``BUSY`` (Busy flag)
     - ``2 Tc + 4 Tf``
     - 11.76 ns, 10 cycles
     - 11.41 ns
   * - Shortest ``rst_core_n`` (Reset lengths)
     - larger of ``16 Tc`` and ``8 Tf``
     - 18.82 ns, 16 cycles
     - 18.82 ns, 19 cycles
   * - Shortest ``ahb_hresetn``
     - ``6 Tf``
     - 14.12 ns
     - 14.12 ns

Crossings
^^^^^^^^^

Every signal that crosses between the clocks is a register output in its own domain. The
paths between the clocks are bounded to one core period. The drop of a copy that a core
reset makes the fabric side take again needs more than that bound. ``core_reset`` must reach
the first flop of ``u_sync_fabric`` no later than the copy toggle, which changes one core cycle
after it, so the delays of the two wires must differ by less than ``Tc`` less the flop's
aperture. The bound of one core period alone does not ensure that, so the functional
constraints bound both wires to half a core period, from the launching flop to the first
synchronizer flop. Their difference then stays under ``Tc / 2`` plus the skew between the two
launching flops, at both grades.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Signal (``mcd_cdc`` unless named)
     - Direction
     - Scheme
   * - ``rst_core_n``
     - in, core
     - Two-flop reset synchronizer ``mcd_reset_sync``
   * - ``control_request``, ``snapshot_acknowledge``
     - fabric, core
     - Two-flop synchronizer ``u_sync_core``
   * - ``control_acknowledge``, ``snapshot_toggle``, ``core_reset``, ``core_busy``
     - core, fabric
     - Two-flop synchronizer ``u_sync_fabric``
   * - ``control_hold[28:0]``
     - fabric, core
     - Held word, taken when the synchronized request rises
   * - ``snapshot_counters``, ``snapshot_errors``, ``snapshot_idle``
     - core, fabric
     - Held word, taken when the synchronized toggle changes

Clock gates
^^^^^^^^^^^

Clock gates stand only in ``mcd_clock_gate``, which holds one ``ICGx1_ASAP7_75t_L`` cell.
``test_enable`` is driven by ``scan_en``, so that every gated flop shifts. Synthesis keeps the
instantiated cells. For simulation, ``tb/models`` holds a behavioural model of the cell, a
latch that is open while the clock is low and an AND gate.

Timing budget at 1 GHz
^^^^^^^^^^^^^^^^^^^^^^

The 1 GHz grade runs the same netlist structure as the 850 MHz grade, so every path keeps its
cycle and only the time per cycle shrinks by 176.5 ps. The budget below is derived for the
slow corner (SS, 0.63 V, 100 C) with the 5% on-chip variation of the constraints, which slows
every data cell and wire by 5% and speeds the capture clock by 5% outside the part of the
tree that it shares with the launch clock.

A register-to-register path on ``clk_core`` may spend, from the launching clock pin to the D
pin, the period less the setup uncertainty, the capturing flop's setup time and the skew by
which the capturing clock arrives before the launching one:

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Term
     - ps
     - Source
   * - Core period
     - 1000
     - The grade
   * - Setup uncertainty
     - -35
     - The specification's limit
   * - Setup time of the scan flop (``SDFHx1``, SS)
     - -15 to -36
     - Liberty, by input slew
   * - Skew, capture before launch
     - -5 to -35
     - The tree's bound is 25 ps, and CRPR returns the shared part
   * - Left for clock-to-output, cells and wires, derated
     - 895 to 945
     -
   * - Of which the 5% derate takes
     - about 45
     - 5% of the path
   * - Of which the flop's clock-to-output takes (SS)
     - 75 to 95
     - Liberty, by load

So a core path has about 800 ps of logic and wire at SS before derating, 19 to 26 stages in
the sweep's deepest cones, against about 975 ps at 850 MHz. The table gives each path class that
the plan watches, with its budget computed from its own setup time and skew, the time that
its worst path used and the slack that remained. The figures come from the first layout
built against 1.000 ns (run 16), timed on the sign-off parasitics at SS.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - Path class (worst endpoint group)
     - Stages
     - Skew, setup (ps)
     - Budget (ps)
     - Used (ps)
     - Slack (ps)
   * - Comparator product stage (``u_cross_compare.above_low_2``)
     - 20
     - -5.0, 30.7
     - 929.3
     - 859.3
     - +70.0
   * - Comparator difference stage (``u_cross_compare.edge_dy_1``)
     - 22
     - -31.0, 23.3
     - 910.7
     - 818.6
     - +92.1
   * - Relation bits of the active table (``relation_above``)
     - 20
     - -23.4, 23.1
     - 918.5
     - 832.2
     - +86.3
   * - Event queue entries (``g_entry[27].stored``)
     - 21
     - -19.6, 35.1
     - 910.3
     - 786.9
     - +123.3
   * - Merge sorter credits (``credit[3]``)
     - 21
     - -20.2, 33.7
     - 911.1
     - 788.6
     - +122.5
   * - Chain store read with the 4:1 bank select (SRAM ``rd_out`` to ``store_read_data``)
     - 4
     - -16.7, 15.4
     - 932.9
     - 450.0
     - +482.9
   * - Sort buffer read into the merge sorter's leaves (``g_leaf[1].entry[0]``)
     - 7
     - -59.0, 16.2
     - 889.8
     - 720.5
     - +169.2
   * - Clock-gate enable of an emitter entry (``ICGx8DC`` ``ENA``)
     - 15
     - -118.1, 70.4
     - 776.5
     - 653.6
     - +122.9
   * - Clock-gate enable of an event queue entry
     - 17
     - -64.2, 68.2
     - 832.6
     - 700.1
     - +132.5

The SRAM read counts the macro's clock-to-output of about 240 ps from its typical view with
a derate of 10% rather than 5%, so its figures are estimates. A clock gate is clocked at the
root of its branch, up to 118 ps before the flops that drive its enable, and its setup time
is twice a flop's, so the enables have the smallest budget of any core path.

The port paths keep the time outside the block that the specification gives, counted from
the mean clock arrival at the port registers, so the whole 176.5 ps comes off the part
inside the block:

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Port path
     - Outside (ps)
     - Budget inside (ps)
     - Used (ps)
     - Slack (ps)
   * - ``vtx_valid`` to the ingest buffer
     - 530
     - 364.8
     - 272.1
     - +92.7
   * - ``vtx_ready`` from its register
     - 530
     - 408.1
     - 277.0
     - +131.1
   * - ``trap_valid`` from its register
     - 470
     - 468.1
     - 357.6
     - +110.5
   * - ``trap_data`` from its registers
     - 470
     - 468.1
     - 320.0
     - +147.7

The fabric clock, the AHB-Lite ports and scan shift are unchanged by the grade. The crossing
and reset bounds are one core period, and the bound on the core reset and copy toggle wires
is half of one (see Crossings), so each is 1000 ps or 500 ps at this grade.
