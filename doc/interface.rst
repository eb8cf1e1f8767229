Interface of mcd
================

The block ``mcd`` takes polygons on a 128-bit vertex stream and sends trapezoids on a
256-bit stream. Both streams run on ``clk_core``. A 32-bit AHB-Lite slave on ``clk_fabric``
holds the control, status and counter registers. This page gives what you see at the
ports and registers. The function behind them is in the specification (Pinfish-MCD
specification, sections Function and Batches).

The block comes in two speed grades, with ``clk_core`` at 850 MHz or at 1 GHz and ``clk_fabric``
at 425 MHz in both. The vertex and trapezoid streams keep the same cycle-by-cycle trace at both
grades, because the reference model's port trace counts core cycles and does not depend on the
core period. What the registers show (``BUSY``, ``DONE``, the counters, the error bits,
``PENDING`` and ``CORE_RESET``) is timed in fabric cycles and appears within the windows of
Timing at both grades. Below, ``Tc`` is the core period (1.1765 ns or 1.000 ns) and ``Tf`` the
fabric period (2.3529 ns).

Ports
-----

Every output is driven by a register. The only gate between a register and a port is the
core reset on ``vtx_ready`` and ``trap_valid``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk_core``
     - in
     - 1
     - 
     - Core clock, 850 MHz, or 1 GHz in the faster grade.
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low. Asserted and released at any time, and held low for at least
       its minimum length (see Timing at both grades).
   * - ``vtx_valid``
     - in
     - 1
     - core
     - A vertex beat is offered.
   * - ``vtx_ready``
     - out
     - 1
     - core
     - The block takes the beat in this cycle if ``vtx_valid`` is high.
   * - ``vtx_data``
     - in
     - 128
     - core
     - Vertex beat (see Vertex beat).
   * - ``trap_valid``
     - out
     - 1
     - core
     - A trapezoid beat is offered.
   * - ``trap_ready``
     - in
     - 1
     - core
     - The rasterizer takes the beat in this cycle if ``trap_valid`` is high.
   * - ``trap_data``
     - out
     - 256
     - core
     - Trapezoid beat (see Trapezoid beat).
   * - ``clk_fabric``
     - in
     - 1
     - 
     - Fabric clock, 425 MHz, asynchronous to ``clk_core``.
   * - ``ahb_hresetn``
     - in
     - 1
     - fabric
     - AHB-Lite HRESETn, active low, released synchronously to ``clk_fabric`` after at least
       its minimum length (see Timing at both grades).
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 
     - fabric
     - AHB-Lite slave inputs.
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - 
     - fabric
     - AHB-Lite slave outputs.
   * - ``ahb_irq``
     - out
     - 1
     - fabric
     - Interrupt, active high, level.
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable. Held low in the functional mode.
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test mode. Held low in the functional mode.
   * - ``scan_in[7:0]``
     - in
     - 8
     - both
     - Scan chain inputs. Chains 0 to 6 are on ``clk_core``, chain 7 on ``clk_fabric``.
   * - ``scan_out[7:0]``
     - out
     - 8
     - both
     - Scan chain outputs, low while ``test_mode`` is low.

Both streams follow the usual valid/ready rules. A beat moves in a cycle in which valid and
ready are both high at the rising edge of ``clk_core``. Once ``trap_valid`` is high, the beat
and the valid stay until the beat moves, unless the core reset is asserted. The block never
waits for ``vtx_valid`` before it raises ``vtx_ready``, and the rasterizer may likewise hold
``trap_ready`` high before any beat is offered.

Vertex beat
-----------

A polygon of ``n`` vertices comes as ``ceil(n/2)`` beats. Beat ``k`` carries vertices
``2k`` and ``2k+1``. When ``n`` is odd, the second vertex of the last beat is ignored.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 19:0
     - ``x0``
     - x of the first vertex, unsigned
   * - 39:20
     - ``y0``
     - y of the first vertex, unsigned
   * - 59:40
     - ``x1``
     - x of the second vertex
   * - 79:60
     - ``y1``
     - y of the second vertex
   * - 90:80
     - ``count``
     - Vertex count ``n`` of the polygon. Read on the first beat of a polygon only.
   * - 91
     - ``last``
     - Last beat of the polygon.
   * - 92
     - ``batch_end``
     - Read on a beat with ``last`` set: the batch closes after this polygon.
   * - 127:93
     - 
     - Reserved, ignored.

The first beat of a polygon is the first beat after reset, or the first beat after a beat
with ``last`` set.

Coordinates are in units of the mask grid. A legal polygon is simple (its boundary neither
crosses nor touches itself), repeats no vertex, and has no two consecutive vertical edges.
Either orientation is allowed. For a polygon that breaks these rules the trapezoids are not
defined. Such polygons are not tested.

Trapezoid beat
--------------

Each beat carries one trapezoid, or one abort notice. A trapezoid lies between the vertical
lines ``x = x_left`` and ``x = x_right`` and between the lines through its lower and upper
edge segments. Each edge segment is given by its end points, with ``x`` not decreasing from
the first to the second point.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 19:0
     - ``x_left``
     - Left bound
   * - 39:20
     - ``x_right``
     - Right bound, always greater than ``x_left``
   * - 59:40
     - ``lower_x0``
     - Lower edge, first point x
   * - 79:60
     - ``lower_y0``
     - Lower edge, first point y
   * - 99:80
     - ``lower_x1``
     - Lower edge, second point x
   * - 119:100
     - ``lower_y1``
     - Lower edge, second point y
   * - 139:120
     - ``upper_x0``
     - Upper edge, first point x
   * - 159:140
     - ``upper_y0``
     - Upper edge, first point y
   * - 179:160
     - ``upper_x1``
     - Upper edge, second point x
   * - 199:180
     - ``upper_y1``
     - Upper edge, second point y
   * - 207:200
     - ``tag``
     - Polygon number within its batch, from 0, in arrival order
   * - 215:208
     - ``batch``
     - Batch number, from 0 after a core reset, modulo 256
   * - 216
     - ``abort``
     - The polygon ``tag`` of batch ``batch`` was abandoned. Bits 199:0 are zero.
   * - 255:217
     - 
     - Zero

An abort beat tells the rasterizer to drop every trapezoid of that polygon, including those
already sent.

Registers
---------

The register bank answers every access with no wait state. ``ahb_hreadyout`` is high
while ``ahb_hresetn`` is asserted, from the first clock edge of the reset. ``ahb_haddr[1:0]`` is ignored.
Only word accesses (``ahb_hsize`` = 2) are taken. Any other size gets the two-cycle ERROR
response and changes nothing. An address that no register uses reads as zero and ignores
writes, with an OKAY response. Reset values are set by ``ahb_hresetn``. A core reset alone
leaves every register of this table as it is, except that the counters restart from zero
once their new values have crossed (see the specification, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 10 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D434431
     - Block identifier.
   * - 0x004
     - ``CTRL``
     - RW
     - 0x01000200
     - ``[10:0] VLIMIT`` vertex limit of a batch, ``[31:16] TIMEOUT`` idle timeout in core
       cycles, 0 turns it off. After the last beat of a polygon that ingest has admitted, a
       gap of ``TIMEOUT + 4`` cycles or more with ``vtx_valid`` low closes the batch, and a
       shorter gap does not. A write whose ``VLIMIT`` lies outside 3 to 1024 leaves
       ``VLIMIT`` unchanged and still writes ``TIMEOUT``. Bits 15:11 read as zero.
   * - 0x008
     - ``CMD``
     - WO
     - 0
     - ``[0] FLUSH`` closes the batch after the last polygon whose first beat the port took
       before the core applied the command, or in the same core cycle. When every polygon
       taken by then is in a closed batch or rejected, no batch with an accepted polygon
       closes, and an open batch that holds only rejected polygons is dropped without a
       batch number. ``[1] CLEAR``
       sets every counter to zero. Reads give zero.
   * - 0x00C
     - ``STATUS``
     - RW1C
     - 0
     - ``[0] COUNT_ERR``, ``[1] FRAME_ERR``, ``[2] HEADS_ERR``, ``[3] TABLE_ERR``: sticky,
       set when a copy of the counters brings a new error of that kind, cleared by writing 1.
       The first copy after ``ahb_hresetn`` sets none of them.
       ``[4] DONE``: sticky, set when the channel goes idle after work, cleared by writing 1
       (see Idle notice).
       ``[8] BUSY`` (RO) the core holds an open batch or work in flight.
       ``[9] CORE_RESET`` (RO) the core domain is in reset, seen within ``3 Tf`` of each
       change of the core reset. After a core reset it clears before ``PENDING`` does.
       ``[10] PENDING`` (RO) a control word or command is still crossing to the core. It is
       set from the cycle after a write of ``CTRL`` or ``CMD``, after ``ahb_hresetn`` and
       during a core reset, and in every read that shows ``CORE_RESET``. Once it reads 0, the core holds the value of ``CTRL`` and has
       applied every command written before.
   * - 0x010
     - ``IRQ_EN``
     - RW
     - 0
     - ``[4:0]`` enables for ``STATUS[4:0]``. ``ahb_irq`` is the OR of the enabled sticky
       bits, one cycle after they change. Bits 31:5 read as zero.
   * - 0x020
     - ``POLYGONS``
     - RO
     - 0
     - Polygons accepted by ingest (not rejected).
   * - 0x024
     - ``VERTICES``
     - RO
     - 0
     - Vertices of the polygons accepted by ingest.
   * - 0x028
     - ``TRAPEZOIDS``
     - RO
     - 0
     - Trapezoid beats sent, abort beats excluded.
   * - 0x02C
     - ``BATCHES``
     - RO
     - 0
     - Batches closed by ingest.
   * - 0x030
     - ``COUNT_ERRORS``
     - RO
     - 0
     - Polygons rejected for a vertex count below 3 or above 1,024.
   * - 0x034
     - ``FRAME_ERRORS``
     - RO
     - 0
     - Polygons rejected because ``last`` disagrees with the count.
   * - 0x038
     - ``HEADS_ERRORS``
     - RO
     - 0
     - Polygons rejected for bringing more than 512 chains.
   * - 0x03C
     - ``TABLE_ERRORS``
     - RO
     - 0
     - Polygons abandoned by the sweep for needing more than 32 active chains.

Counters are 32 bits and wrap. They count in the core domain and are copied to shadow
registers on the fabric side, which the bus reads. A shadow lags its counter by at most
16 fabric cycles, except in the first 16 fabric cycles after ``ahb_hresetn`` rises, when it
can read zero or a copy that the core loaded before the reset.

Idle notice
-----------

``STATUS.DONE`` tells software that the channel has finished its work, so that it need not
poll ``BUSY``. It is set once each time the core goes from busy to idle. In sustained traffic
the next batch opens before the last one has drained, so ``BUSY`` stays high and ``DONE``
sets once, at the end of the traffic. ``DONE`` does not mark the end of each batch.

The core counts as idle in the first cycle in which its busy flag is low and every event of
the work has reached the counters. The notice travels to the fabric side in the same counter
copy as those counts and error flags. A read of ``STATUS`` that shows ``DONE`` set therefore
shows counters and error bits that include every event of the work that went idle, and so
does every read after it until a ``CLEAR`` or a core reset restarts the counters. Two
exceptions apply. A ``CLEAR`` that the core applies between the end of work and the copy
that carries the notice zeroes the counters in that copy too. After ``ahb_hresetn``, the
error bits cover only errors of the second and later copies, so for work that began before
the fabric reset ``DONE`` guarantees the counters but not the error bits, and you compare the
error counters instead. With ``IRQ_EN[4]`` set, ``ahb_irq`` follows ``DONE`` like the error
bits.

The cases below count from the rising edge ``E`` of ``clk_core`` at which the last trapezoid or
abort beat of the work moves on the trapezoid stream, and a read counts from the fabric edge at
which its address phase ends. Work ends with a trapezoid beat when its last output beat is a
trapezoid of the last polygon taken on the vertex stream by edge ``E + 1``. All other work, which
is work that ends with an abort beat, work in which another polygon follows the last output
polygon on the vertex stream by edge ``E + 1``, and work whose polygons were all rejected, is
timed from the first read that shows ``BUSY`` clear. Only reads that end more than
``2 Tc + 4 Tf`` after the first beat of the work, or after a read that showed ``BUSY`` set, count
as showing ``BUSY`` clear. The figures are derived in the specification (Pinfish-MCD
specification, section Idle notice), and their values at both grades are in Timing at both
grades.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Work with an output beat ends, nothing follows
     - No read whose address phase ends within ``4 Tc + 3 Tf`` after ``E`` shows ``DONE``, or
       within ``5 Tc + 3 Tf`` when the last beat is a trapezoid that takes the low half of
       ``TRAPEZOIDS`` from 0xFFFF to zero.
   * - Work that ends with a trapezoid beat, nothing follows
     - Every read that ends ``8 Tc + 9 Tf`` or more after ``E`` shows ``DONE``. Before that, the
       first read that shows it depends on the phase of the clocks.
   * - Any work, nothing follows, no reset
     - Every read that ends ``6 Tc + 7 Tf`` or more after the first read that shows ``BUSY``
       clear shows ``DONE``. This is the only upper bound for work that does not end with a
       trapezoid beat, because the core can stay busy for many cycles after an abort beat
       while it drops the rest of the abandoned polygon.
   * - The first beat of the next polygon is accepted at edge ``E + 2`` or later, after work
       that ends with a trapezoid beat in a batch that was closed
     - The core goes idle between the two, and ``DONE`` sets for the earlier work.
   * - The first beat of the next polygon is accepted at edge ``E + 1``, after work that ends
       with a trapezoid beat
     - ``DONE`` may or may not set for the earlier work.
   * - The first beat of the next polygon is accepted at edge ``E`` or earlier
     - The core stays busy, and ``DONE`` does not set until the later work ends. When the later
       polygon brings no output beat, the combined work is timed from ``BUSY``.
   * - The first beat of the next polygon is accepted after a read that shows ``BUSY`` clear,
       after any work
     - The core goes idle between the two, and ``DONE`` sets for the earlier work. After work
       that ends with an abort beat, no edge counted from ``E`` gives this, and a beat at
       ``E + 2`` can still join the earlier work.
   * - A batch stays open (no ``batch_end``, ``FLUSH`` or timeout)
     - ``BUSY`` stays high, so ``DONE`` does not set.

The gap cases count core edges and are the same at both grades. ``DONE`` depends only on the
core's busy flag, which is high from two cycles after the first accepted beat of a batch,
including while ``trap_ready`` is held low and while a polygon is only part way in at the port.
For work that ends with a trapezoid beat it falls two or three cycles after that beat has moved.
After an abort beat it falls at least two cycles later, once the rest of the abandoned polygon
has been dropped, and after a rejected polygon at least five cycles after its last beat.
``STATUS.BUSY`` shows the flag through a synchronizer, so a read whose address phase ends more
than ``2 Tc + 4 Tf`` after the first beat, and before the last beat moves, reads ``BUSY`` set. A
read that shows ``DONE`` shows ``BUSY`` clear, unless later work has begun.

Note that ``STATUS[4]`` and ``IRQ_EN[4]`` were reserved in release 1.0. Software that wrote
ones to them, for example 0xFFFFFFFF to ``IRQ_EN``, gets a level interrupt from ``DONE`` that
it never clears. Reserved bits must be written as zero.

Timing at both grades
---------------------

These are the figures that software and a testbench need, at both grades. A bound that falls
between two core edges is compared as a time. Core cycles are given where they are whole.

.. list-table::
   :header-rows: 1
   :widths: 40 18 21 21

   * - Figure
     - Formula
     - 850 MHz
     - 1 GHz
   * - No read shows ``DONE`` that ends this soon after ``E``, any work with an output beat
     - ``4 Tc + 3 Tf``
     - 11.76 ns, 10 cycles
     - 11.06 ns
   * - The same, last beat a trapezoid that wraps the low half of ``TRAPEZOIDS``
     - ``5 Tc + 3 Tf``
     - 12.94 ns, 11 cycles
     - 12.06 ns
   * - Every read that ends this long after ``E`` shows ``DONE``, work that ends with a
       trapezoid beat
     - ``8 Tc + 9 Tf``
     - 30.59 ns, 26 cycles
     - 29.18 ns
   * - Every read that ends this long after the first read with ``BUSY`` clear shows ``DONE``,
       any work with no reset
     - ``6 Tc + 7 Tf``
     - 23.53 ns, 20 cycles
     - 22.47 ns
   * - ``rst_core_n`` low at ``S``, ``DONE`` never sets up to, any work with an output beat,
       or with a vertex beat at ``A``
     - ``E + 1``, ``A + 4``
     - ``E + 1``, ``A + 4``
     - ``E + 1``, ``A + 4``
   * - ``rst_core_n`` low at ``S``, ``DONE`` sets from, work that ends with a trapezoid beat
     - ``E + 7 Tc + 7 Tf``
     - ``E + 21``
     - ``E + 24``
   * - ``rst_core_n`` low at ``S``, ``DONE`` sets from, after the end of the first read with
       ``BUSY`` clear, any work
     - ``5 Tc + 5 Tf``
     - 17.65 ns, 15 cycles
     - 16.76 ns
   * - Last beat after ``H``, no ``DONE`` visible after the reset up to, work that ends with a
       trapezoid beat
     - ``7 Tf - 2 Tc``
     - 14.12 ns, 12 cycles
     - 14.47 ns
   * - Last output beat after ``H``, ``DONE`` always sets from, any work
     - ``7 Tf + Tc``
     - 17.65 ns, 15 cycles
     - 17.47 ns
   * - Vertex beat accepted after ``H``, ``DONE`` always sets from, any work
     - ``7 Tf - 2 Tc``
     - 14.12 ns, 12 cycles
     - 14.47 ns
   * - Last output beat after ``rst_core_n`` rises, with the core in reset at ``H``, ``DONE``
       sets from
     - ``5 Tc + 4 Tf``
     - 15.29 ns, 13 cycles
     - 14.41 ns
   * - Vertex beat accepted after ``rst_core_n`` rises, with the core in reset at ``H``,
       ``DONE`` sets from
     - ``2 Tc + 4 Tf``
     - 11.76 ns, 10 cycles
     - 11.41 ns
   * - Every read that ends later than this after the first beat, and before the last beat
       moves, shows ``BUSY``
     - ``2 Tc + 4 Tf``
     - 11.76 ns, 10 cycles
     - 11.41 ns
   * - Shortest low time of ``rst_core_n``
     - larger of ``16 Tc`` and ``8 Tf``
     - 18.82 ns, 16 cycles
     - 18.82 ns, 19 cycles
   * - Shortest low time of ``ahb_hresetn``
     - ``6 Tf``
     - 14.12 ns
     - 14.12 ns
   * - The core holds ``CTRL``, after the later reset ends
     - within ``20 Tf``
     - 47.06 ns
     - 47.06 ns
   * - A read shows ``PENDING`` clear, after the later reset ends
     - within ``32 Tf``
     - 75.29 ns
     - 75.29 ns
   * - A read shows ``PENDING`` clear, after the last write of ``CTRL`` or ``CMD`` with no
       reset in between
     - within ``32 Tf``
     - 75.29 ns
     - 75.29 ns

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A write of 1 to a ``STATUS`` bit whose data phase ends at the clock edge at which that
       bit is set again
     - The bit stays set. A write whose data phase ends one or more cycles later clears it.
       This holds for ``DONE`` as for the error bits.
   * - The channel goes idle while ``ahb_hresetn`` is asserted, or just after it
     - Let ``H`` be the rising edge of ``clk_fabric`` at which ``ahb_hresetn`` is first seen
       high, with ``rst_core_n`` high from before ``H``. Work that ends with a trapezoid beat at
       or before ``H + 7 Tf - 2 Tc`` sets no ``DONE`` that is visible after the reset. Any work
       whose last output beat moves at or after ``H + 7 Tf + Tc``, or with a vertex beat
       accepted at or after ``H + 7 Tf - 2 Tc``, sets ``DONE``. Otherwise ``DONE`` may or may
       not set, which includes work of rejected polygons alone whose beats all came before
       ``H + 7 Tf - 2 Tc``, even though ``BUSY`` reads clear after the reset. When
       ``rst_core_n`` is still low at ``H``, work sets ``DONE`` when its last output beat moves
       at or after both ``H + 7 Tf + Tc`` and ``5 Tc + 4 Tf`` after ``rst_core_n`` rises, or
       when it has a vertex beat accepted at or after both ``H + 7 Tf - 2 Tc`` and
       ``2 Tc + 4 Tf`` after ``rst_core_n`` rises.
   * - ``rst_core_n`` asserted while the core is busy, so that ``S`` is at or before edge
       ``E + 1``, or at or before ``A + 4`` for a vertex beat of the work accepted at ``A``, or
       with no work at all
     - ``DONE`` does not set. A fall of ``BUSY`` that a core reset causes is never taken
       for finished work.
   * - ``rst_core_n`` asserted near the end of work
     - Let ``S`` be the first rising edge of ``clk_core`` at which ``rst_core_n`` is low.
       For ``S`` up to ``E + 1``, ``DONE`` does not set. For work that ends with a trapezoid
       beat and ``S`` at or after ``E + 7 Tc + 7 Tf``, ``DONE`` sets. For any work and ``S`` at or
       after ``5 Tc + 5 Tf`` after the end of the first read that shows ``BUSY`` clear, ``DONE``
       sets. In between, ``DONE`` may or may not set.
   * - A core reset after an error bit was set and cleared by software
     - The reset can make the fabric side take the last counter copy again, and an error flag
       of that copy sets its bit once more. The idle flag of such a copy is dropped, so
       ``DONE`` is not set again.
   * - The first access after either reset
     - It is taken as after any other cycle. ``DONE`` reads 0 after ``ahb_hresetn``. A core
       reset alone does not clear ``DONE`` and never sets it by itself, but the notice of work
       that ended shortly before the reset can still set ``DONE`` while the core is in reset.
   * - ``CLEAR`` while a counter counts
     - Every counter reads zero after the command has crossed. Events in the cycle in which
       the core applies it are lost.
   * - Two ``CTRL`` writes in quick succession
     - The core ends up with the last value written. An intermediate value may or may not
       reach the core.
   * - ``CTRL`` written while a batch is open
     - The open batch keeps the values that it opened with. The next batch opens with the
       new values if they have crossed by then.
   * - ``FLUSH`` while no batch is open
     - Nothing happens, unless a polygon has been taken at the port and not yet admitted or
       rejected. The batch that this polygon opens then closes after it.
   * - A write of ``FLUSH`` and first beats at the vertex port
     - A polygon whose first beat is taken before the data phase of the write is in the batch
       that the command closes or in an earlier one. A polygon whose first beat is taken after
       a read that shows ``PENDING`` clear is in a later batch. For a first beat in between,
       either can happen.
   * - ``FLUSH`` and ``batch_end`` on the same polygon
     - The batch closes once, after that polygon.
   * - A write of ``CMD`` while the core is in reset
     - The command is held on the fabric side and applied after the core leaves reset,
       unless ``ahb_hresetn`` is asserted first.
   * - A command that the core takes in the cycle in which its reset starts
     - It is applied once, before the reset, which then clears what it did. It is never
       applied again after the reset.
   * - A second write of ``FLUSH`` or ``CLEAR`` while the first is still pending
     - The two are applied as one if the first has not been sent yet, otherwise one after
       the other.
   * - ``ahb_hresetn`` while a control word crosses
     - The core keeps its previous word or takes the one under way whole, then receives the
       reset value of ``CTRL``. It never holds a mix of two words.
   * - ``CTRL`` written while the core is in reset
     - The register takes the value at once. The core receives it after it leaves reset.
       An older word whose transfer was under way when the reset began can reach the core
       first.
   * - Ingest writes and the sweep reads the chain store in one cycle
     - They use different halves and never meet on one memory bank.
