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
handshake runs freely, so a shadow lags its counter by at most ``6 Tf + 4 Tc``, or 8 fabric
cycles, within the 16 that the interface allows. Reads never wait on the core.

The copy register has no reset, and the core loads it only when the fabric side has taken the
previous copy. A core reset clears the toggle and stops the copies until the core leaves
reset. The fabric side waits 7 cycles after ``ahb_hresetn`` before it takes a copy, for the
same reason as for the control word. A sticky error bit of ``STATUS`` is set when a copy
brings an error flag of its kind, except for the first copy after ``ahb_hresetn``.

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
   * - ``snapshot_counters``, ``snapshot_errors``
     - core, fabric
     - Held word, taken when the synchronized toggle changes

Clock gates
^^^^^^^^^^^

Clock gates stand only in ``mcd_clock_gate``, which holds one ``ICGx1_ASAP7_75t_L`` cell.
``test_enable`` is driven by ``scan_en``, so that every gated flop shifts. Synthesis keeps the
instantiated cells. For simulation, ``tb/models`` holds a behavioural model of the cell, a
latch that is open while the clock is low and an AND gate.
