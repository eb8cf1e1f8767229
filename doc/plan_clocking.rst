Clocks, resets and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block has two clocks that have no phase relation. ``clk_core`` runs every unit but the
register bank, and ``clk_fabric`` runs the register bank (``mcd_regs``) and the fabric side
of the crossing unit (``mcd_cdc``). Every register has a synchronous reset, because no ASAP7
scan flop has an asynchronous one. Flops that sample the other clock's signals stand only in
the synchronizer wrapper (``mcd_sync``) and the reset synchronizer (``mcd_reset_sync``).

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Clock
     - Frequency
     - Reset
     - Registers
   * - ``clk_core``
     - 850 MHz
     - ``core_reset``
     - Every core unit, the core side of ``mcd_cdc``
   * - ``clk_fabric``
     - 425 MHz
     - ``ahb_hresetn``
     - ``mcd_regs``, the fabric side of ``mcd_cdc``

In the figures below, ``Tc`` is the core period (1.176 ns) and ``Tf`` the fabric period
(2.353 ns). A two-flop synchronizer passes a level to its output within three periods of its
own clock: one to the first sampling edge, one more when that stage goes metastable, and one
for the second stage.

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
     - The core returns to ``VLIMIT`` 512 and ``TIMEOUT`` 256, then receives ``CTRL`` again.
     - The core keeps its word, or completes the transfer that was under way, then receives
       the reset value of ``CTRL``.
   * - Commands
     - A pending command is held and applied after the core leaves reset.
     - A pending command is dropped. One that the core was already taking may still be
       applied.
   * - ``STATUS``
     - ``CORE_RESET`` and ``PENDING`` are set until the word has been sent again.
     - Errors of the first counter copy after the reset do not set the sticky bits.

The core has the word that ``CTRL`` holds within 20 fabric cycles after the later of the two
resets ends, and ``STATUS.PENDING`` clears within 32. At power-up, you assert both resets
together, each for at least its minimum length.

The minimum lengths follow from what each reset must clear.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Reset
     - Minimum low time
     - Derivation
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles (8 ``clk_fabric`` cycles, 18.8 ns)
     - The core units need one edge of ``core_reset``. The fabric side must see the reset,
       which takes ``3 Tf``, and the counter copy handshake must come to rest before the
       core leaves reset. The copy toggle is cleared on the first edge, the fabric side may
       take up to two copies within ``4 Tf``, and its last acknowledge reaches the core
       within ``3 Tc``. That is ``4 Tf + 3 Tc``, or 11 core cycles, plus one edge to apply the
       reset and one cycle that the synchronizer can lose at each end, so 14. Two cycles are
       added as margin.
   * - ``ahb_hresetn``
     - 6 ``clk_fabric`` cycles (14.1 ns)
     - The fabric registers need one edge. When both resets start together, the core clears
       its acknowledge, copy toggle and busy flag within ``4 Tc`` and the fabric
       synchronizers show them within a further ``3 Tf``, which is 5 fabric cycles. One
       cycle is added as margin. Handshakes that a fabric reset cuts short are covered
       separately by the 7-cycle wait after release (see Control word), so a fabric reset
       alone would need one cycle.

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
  that the reset cut short can still be taken by the core up to ``4 Tc`` after the reset,
  and its acknowledge shows at the fabric side ``3 Tf`` later. That is ``5 Tf`` at most,
  which the wait covers even for a one-cycle reset.
* The resend after either reset follows the same four steps, so it too waits until the core
  has lowered its acknowledge.
* In a core reset the core's acknowledge may fall but not rise. A word that the core took just
  before the reset stays acknowledged, and a word requested during the reset is taken after
  it.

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
handshake runs freely. A counter can change just after a load, the next load follows within
``4 Tf + 4 Tc`` and is taken ``4 Tf`` after it, so a shadow lags its counter by at most
``8 Tf + 4 Tc``, or 10 fabric cycles, plus one core cycle for each carry that holds a load
back, within the 16 that the interface allows. Reads never wait on the core.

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
trapezoid or abort beat of the work moves.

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

Ingest lowers its flag two cycles after the sweep reports the token, and the sweep's flag is
high in those cycles. A beat taken at edge ``A`` raises ``ingest_busy`` at ``A + 1`` and
``core_busy`` at ``A + 2``, and after the last beat of the work at ``E``, ``core_busy`` falls at
``E + 3``. ``STATUS.BUSY`` follows through the fabric synchronizer, within ``3 Tf``, and a read
shows the value of the cycle in which its address phase ends. The testbench therefore checks in
every run that a read whose address phase ends more than ``2 Tc + 4 Tf`` after the first beat of
work, and before its last beat moves, reads ``BUSY`` set.

Idle pulse
""""""""""

A flag ``core_work`` is set while the core is busy. The core is settled in a cycle in which
``core_busy`` is low, no event pulse is on its way to the counters and no carry between
counter halves is pending. The idle pulse is high in a settled cycle with ``core_work`` set,
which clears ``core_work``. After the last beat of work the pulse falls in the cycle that
ends at ``E + 4``, or one cycle later when a counter's low half wraps with the last event. It
is kept in ``idle_seen`` until the next counter copy takes it, as the error flags are. The
reference model gives the cycle of each pulse (``run`` with a list for ``notices``), which is
``E + 4`` after the last beat of every trace case that ends in an idle core.

A core reset clears ``core_work`` and ``idle_seen``, so a fall of the busy flag that the reset
causes makes no pulse. The counter copy register keeps its value over a core reset, and the
reset clears the copy toggle, so the fabric side may take the last copy again. The fabric
side therefore ignores the idle flag of any copy that it takes while it sees the core in
reset. The reset is seen no later than the toggle change that it causes, because both pass
the same synchronizer and the toggle changes one core cycle after the reset. The minimum
reset length of 16 core cycles keeps the reset visible until that copy is taken.

Copy period
"""""""""""

After a copy is loaded at edge ``L``, the fabric synchronizer shows the toggle within
``3 Tf`` and the fabric side takes the copy at the next fabric edge, at most ``L + 4 Tf``
and more than ``L + 2 Tf``. The acknowledge reaches the core within ``3 Tc``, and the core
loads the next copy at the next core edge. Once the core is settled, so that no carry holds a
load back, two loads are therefore at most ``4 Tf + 4 Tc``, or 12 core cycles, apart.

The pulse reaches ``idle_seen`` at ``E + 4``, and the first copy that carries it is loaded
after that, between ``E + 5`` and ``E + 16``. The fabric side takes it between ``E + 9`` and
``E + 24`` (in core cycles), and ``DONE`` is seen by a read whose address phase ends one
fabric cycle later. That gives the window of the interface description: ``DONE`` is visible
to reads that end more than 11 core cycles after ``E``, and to every read that ends more than
26 cycles after it, one cycle later with a wrap.

Gaps between work
"""""""""""""""""

The notice is kept in the core until a copy takes it, so any settled cycle after work makes
one notice, however short the gap that follows. The shortest gap that sets ``DONE`` is
therefore one settled core cycle with ``core_busy`` low. After a closed batch ``core_busy`` is
low from ``E + 3``, and a next beat taken at ``A`` raises it again at ``A + 2``. A beat taken
at ``E + 2`` or later leaves the cycle from ``E + 3`` to ``E + 4`` low, and that cycle is
settled, so the earlier work gets its notice. A beat taken at ``E + 1`` or earlier raises
``core_busy`` at ``E + 3`` itself, the flag never falls and the two pieces of work count as
one. When a counter's low half wraps with the last event, the carry keeps the first low cycle
unsettled, and the bound moves to ``E + 3``.

Work whose polygons were all rejected ends without a beat. Ingest raises the error event in the
same cycle as its last busy term, so the event has reached the counters when ``core_busy``
falls at edge ``B``, and the pulse comes in the cycle that ends at ``B + 1``. The copy that
carries it is taken by ``B + 21``, and a read whose address phase ends at ``B + 23`` shows
``DONE``. A read shows ``BUSY`` clear only after ``B``, so ``DONE`` shows within 23 core cycles
after the first read that shows ``BUSY`` clear.

Fabric reset
""""""""""""

The counter copies run freely, so a copy that the core loaded before ``ahb_hresetn`` can wait
through the reset, and the second copy after the reset can still carry a notice of work that
ended before it. The fabric side therefore drops the idle notices of the first two copies that
it takes after ``ahb_hresetn`` (``idle_primed``), where the error flags skip only the first.
Every notice of work that ended before the release is then dropped.

At the release, ``H`` is the first fabric edge that sees ``ahb_hresetn`` high. The wait counter
counts down from 7 at ``H`` and reaches zero at ``H + 6 Tf``, and the fabric side takes the
first copy at ``H + 7 Tf``, because the core loaded it during the reset or before. The
acknowledge reaches the core, which loads the second copy between ``H + 7 Tf + 2 Tc`` and
``H + 7 Tf + 4 Tc``, that is between 16 and 18 core cycles after ``H``. A notice kept before
that load travels in the second copy and is dropped, and one kept after it travels in the
third and sets ``DONE``. With the notice kept at ``E + 4``, work whose last beat moves at or
before ``H + 11`` core cycles never sets ``DONE``, and work whose last beat moves at ``H + 14``
or later does. These bounds hold when the core is out of reset at ``H``. When the core
leaves a reset later, its toggle is held at zero until then, so the two dropped copies are
the first two loaded after the core reset ends, and a notice within 18 core cycles after that
may be dropped.

The error flags keep the rule of release 1.0 and skip only the first copy, so after a fabric
reset the error bits cover the errors of the second and later copies. A core reset can also
make the fabric side take the last copy again, as in release 1.0, and its error flags then set
their bits once more, while its idle flag is dropped.

Core reset near the end of work
"""""""""""""""""""""""""""""""

Let ``S`` be the first rising edge of ``clk_core`` at which ``rst_core_n`` is low. The
synchronized ``core_reset`` rises at ``S + 1``, or at ``S + 2`` when the first flop goes
metastable.

* The pulse is lost when ``core_reset`` is high in its cycle, which is the case for any
  reset that rises at or before ``E + 3``. That holds for every ``S`` up to ``E + 1``, so such
  a reset never sets ``DONE``.
* The copy with the notice must be loaded before the reset (by ``E + 16``) and taken before
  the fabric side sees the reset. The fabric side sees ``core_reset`` no earlier than the
  second fabric edge after it rises, which is more than ``Tf`` (two core cycles) later, and
  the copy is taken by ``E + 24``. A reset that rises at ``E + 22`` or later, which holds for
  every ``S`` from ``E + 21`` on, therefore leaves ``DONE`` set.
* For ``S`` from ``E + 2`` to ``E + 20`` the outcome depends on the phase of the two clocks
  and on the copy in flight, and ``DONE`` may or may not set. Either way a read that shows
  ``DONE`` also shows the counts of the finished work.

With a wrap of a counter's low half in the last event, each bound moves one cycle later.

Crossings
^^^^^^^^^

Every signal that crosses between the clocks is a register output in its own domain. The
paths between the clocks are bounded to one core period.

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
