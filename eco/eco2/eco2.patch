ECO 2 patch of the sources: notice of a rejected vertex limit, STATUS[5] VLIMIT_ERR and IRQ_EN[5],
with its specification, interface description, reference model and review rows. Applied by
make eco2-source to a copy (patch -p1).

diff -ruN a/doc/design_review.rst b/doc/design_review.rst
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -849,3 +849,61 @@
      - Compact outline gives the margins with the pool, 5.3 points after placement repair
        and 2.4 at the end.
      - The specification (no test).
+
+Review of ECO 2
+---------------
+
+The change request for the notice of a rejected vertex limit (``STATUS.VLIMIT_ERR``, a
+metal-only fix of release 3.1 from the spare pool) was reviewed by reading only, by one
+reviewer who had no part in it, against the requirements, the register map and register bank
+of release 3.1, the specification's section Spare cells and the sign-off's frozen comparison.
+The register behaviour held in every case worked through. The fixes are in the request, in
+the scripts of the spare pool and in the specification (Pinfish-MCD specification, sections
+Register bank and Spare cells).
+
+.. list-table::
+   :header-rows: 1
+   :widths: 5 30 9 30 26
+
+   * - Id
+     - Failing case
+     - Severity
+     - Fix
+     - Covered by
+   * - V1
+     - The equivalence script took every ``spare_*`` instance out of its copy of the netlist,
+       and the spare check held every ``spare_*`` cell to the tie, load, clock and chain
+       rules. On the ECO's netlist the proof would lose the two moved flops and every used
+       gate, leave the inputs of ``ahb_irq`` and ``ahb_hrdata[5]`` undriven and fail, and the
+       spare check would fail four rules on the used spares. Row S4 says that the proofs take
+       out only unused spares, which the script did not do.
+     - serious
+     - Both scripts read the used spares from one list (``flow/spares_used.txt``, empty for
+       release 3.1, or the fix's own through ``SPARE_USED``), hold the rules to the other
+       spares and take only those out of the copy. They build nothing, so release 3.1's
+       database is not touched.
+     - ``make compact-spare-used-test`` and ``make compact-spare-equivalence-test`` (a listed
+       used spare passes and an unlisted loaded spare fails, in CI). The spare check and the
+       proof in the ECO's sign-off have not run yet.
+   * - V2
+     - The interrupt flop's input is the OR of the enabled sticky bits, and every flop of it
+       is on chain 7. The new term comes from two spare flops that no chain loads, so it is
+       unknown at capture, and a stuck-at fault on any existing term of the OR is no longer
+       seen in one capture. The request said that only the logic that the new flops observe
+       loses coverage.
+     - moderate
+     - The term of bit 5 is held at 0 while ``test_mode`` is high, in the RTL of the fix (one
+       spare gate and a branch of ``test_mode``). The specification, section Register bank,
+       states what is not tested by scan.
+     - A testbench case with ``test_mode`` high and both new flops set, in which ``ahb_irq``
+       follows the existing terms alone, and the scan shift simulation of every chain on the
+       ECO's layout. Neither has run yet.
+   * - V3
+     - The request asked for a reason for each exception, but the ``[frozen]`` table takes
+       ``except`` as a list of names and a single ``reason``, and an unknown key gives
+       SIGNOFF ERROR.
+     - minor
+     - ``except`` lists the used spares by name, and the one ``reason`` covers the used gates
+       and the flops whose clock pins move to ``clk_fabric``.
+     - ``signoff validate`` of the ECO's configuration, then its sign-off run. Neither has
+       run yet.
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -240,7 +240,9 @@
 response and changes nothing. An address that no register uses reads as zero and ignores
 writes, with an OKAY response. Reset values are set by ``ahb_hresetn``. A core reset alone
 leaves every register of this table as it is, except that the counters restart from zero
-once their new values have crossed (see the specification, section Resets).
+once their new values have crossed (see the specification, section Resets). A read that
+follows a write directly already shows what the write did (see the specification, section
+Register bank).
 
 .. list-table::
    :header-rows: 1
@@ -262,7 +264,8 @@
      - 0x01000200
      - ``[10:0] VLIMIT`` vertex limit of a batch, ``[31:16] TIMEOUT`` idle timeout in core
        cycles, 0 turns it off. A write whose ``VLIMIT`` lies outside 3 to 1024 leaves
-       ``VLIMIT`` unchanged and still writes ``TIMEOUT``. Bits 15:11 read as zero.
+       ``VLIMIT`` unchanged, still writes ``TIMEOUT`` and sets ``STATUS.VLIMIT_ERR``. Bits
+       15:11 read as zero and are ignored on a write.
    * - 0x008
      - ``CMD``
      - WO
@@ -278,6 +281,9 @@
        The first copy after ``ahb_hresetn`` sets none of them.
        ``[4] DONE``: sticky, set when the channel goes idle after work, cleared by writing 1
        (see Idle notice).
+       ``[5] VLIMIT_ERR``: sticky, set by a word write of ``CTRL`` whose ``VLIMIT`` lies
+       outside 3 to 1024, cleared by writing 1, kept by a core reset (see the specification,
+       section Rejected vertex limit).
        ``[8] BUSY`` (RO) the core holds an open batch or work in flight.
        ``[9] CORE_RESET`` (RO) the core domain is in reset, seen within ``3 Tf`` of each
        change of the core reset. After a core reset it clears before ``PENDING`` does.
@@ -285,12 +291,14 @@
        set from the cycle after a write of ``CTRL`` or ``CMD``, after ``ahb_hresetn`` and
        during a core reset. Once it reads 0, the core holds the value of ``CTRL`` and has
        applied every command written before.
+       Bits 7:6 and 31:11 read as zero.
    * - 0x010
      - ``IRQ_EN``
      - RW
      - 0
-     - ``[4:0]`` enables for ``STATUS[4:0]``. ``ahb_irq`` is the OR of the enabled sticky
-       bits, one cycle after they change. Bits 31:5 read as zero.
+     - ``[5:0]`` enables for ``STATUS[5:0]``. ``ahb_irq`` is the OR of the enabled sticky
+       bits, one cycle after they change. While ``test_mode`` is high, ``VLIMIT_ERR`` is left
+       out of ``ahb_irq``. Bits 31:6 read as zero.
    * - 0x020
      - ``POLYGONS``
      - RO
@@ -336,6 +344,13 @@
 registers on the fabric side, which the bus reads. A shadow lags its counter by at most
 16 fabric cycles.
 
+Note that ``STATUS[5]`` and ``IRQ_EN[5]`` were reserved up to release 3.1 and are new in
+release 3.2. A driver of release 3.1 that writes a ``VLIMIT`` out of range on purpose, to
+change ``TIMEOUT`` alone, now leaves ``VLIMIT_ERR`` set. With ``IRQ_EN[5]`` at its reset value
+no interrupt follows, and you clear the bit by writing 1 to ``STATUS[5]``. A driver that writes
+ones to reserved bits of ``IRQ_EN``, for example 0xFFFFFFFF, gets a new interrupt source, as
+``DONE`` was in release 1.1. Reserved bits must be written as zero.
+
 Idle notice
 -----------
 
diff -ruN a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -506,7 +506,10 @@
 
 Cycle 0 is the first cycle of traffic. The testbench releases both resets, writes ``CTRL``,
 waits until 400 core cycles have passed since the core reset was released, and then starts
-counting cycles at 0. The model starts from the idle state with that ``CTRL``.
+counting cycles at 0. The model writes that ``CTRL`` through its register bank
+(``model/registers.py``), which keeps the limit of 512 for a ``VLIMIT`` out of range as the
+RTL does, and starts from the idle state with the result. ``python3 model/registers.py``
+runs the register bank's own cases.
 
 Figures
 ~~~~~~~
diff -ruN a/doc/plan_clocking.rst b/doc/plan_clocking.rst
--- a/doc/plan_clocking.rst
+++ b/doc/plan_clocking.rst
@@ -135,6 +135,89 @@
        Handshakes that a fabric reset cuts short are covered separately by the 7-cycle wait
        after release (see Control word), so a fabric reset alone would need one cycle.
 
+Register bank
+^^^^^^^^^^^^^
+
+The register bank (``mcd_regs``) answers every AHB-Lite access with no wait state. It
+registers the write selects at the edge that ends a write's address phase, and the write
+takes effect at the edge that ends its data phase. Read data is registered at the edge that
+ends the read's address phase and is held through the read's data phase. Below, ``T`` is a
+rising edge of ``clk_fabric``.
+
+A read shows every field as it stands just after the edge that ends the read's address
+phase. When that edge also ends the data phase of a write, as it does for a read that follows
+the write directly, the read already shows what the write did to ``CTRL``, ``STATUS`` or
+``IRQ_EN``, together with whatever the crossing sets at the same edge. This is the only rule
+for a read that meets a write, and the cases below follow from it.
+
+A sticky bit of ``STATUS`` is set at ``T`` by its own event and cleared at ``T`` when ``T``
+ends the data phase of a ``STATUS`` write with a 1 in its position. When a set and a clear of
+one bit fall at the same edge, the bit is set. ``ahb_irq`` is a register too. At each edge it
+takes the OR of the sticky bits 5:0, each ANDed with its enable in ``IRQ_EN``, as they stood
+before that edge, so a change of a bit or of an enable at ``T`` shows on ``ahb_irq`` at
+``T + Tf``.
+
+Rejected vertex limit
+"""""""""""""""""""""
+
+``STATUS[5] VLIMIT_ERR`` tells software that a ``CTRL`` write was taken without its vertex
+limit. It is set at the edge that ends the data phase of a word write of ``CTRL`` whose write
+data bits 10:0 hold a value outside 3 to 1,024, that is 0 to 2 or 1,025 to 2,047. The write
+itself behaves as in release 3.1. ``VLIMIT`` keeps its value, ``TIMEOUT`` takes bits 31:16,
+and ``PENDING`` and the control word are as for any ``CTRL`` write. Bits 15:11 of the write
+data are ignored, so 0x0000F864 writes a limit of 100 and sets nothing. A write of 3, of
+1,024 or of any value between sets nothing and clears nothing. A write of another size gets
+the ERROR response and changes nothing. ``VLIMIT_ERR`` is cleared by writing 1 to
+``STATUS[5]``, reset to 0 by ``ahb_hresetn`` and kept by a core reset. ``IRQ_EN[5]`` enables
+it into ``ahb_irq`` and resets to 0.
+
+The bus carries one data phase in each cycle, so a set of ``VLIMIT_ERR``, a clear of it and
+a write of ``IRQ_EN`` never fall at the same edge. Where they meet, the outcome is:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 34 33 33
+
+   * - Case
+     - A read whose address phase ends at ``T`` shows
+     - After ``T``
+   * - ``T`` ends the data phase of a word write of ``CTRL`` with a limit out of range
+     - ``STATUS`` with ``VLIMIT_ERR`` and ``PENDING`` set, and ``CTRL`` with the old
+       ``VLIMIT`` and the new ``TIMEOUT``
+     - ``VLIMIT_ERR`` is 1 from ``T``. With ``IRQ_EN[5]`` set before ``T``, ``ahb_irq`` is
+       high from ``T + Tf``.
+   * - ``T`` ends the data phase of a ``STATUS`` write with bit 5 set
+     - ``STATUS`` with ``VLIMIT_ERR`` clear
+     - ``VLIMIT_ERR`` is 0 from ``T``, and the term leaves ``ahb_irq`` at ``T + Tf``.
+   * - ``T`` ends the data phase of an ``IRQ_EN`` write
+     - ``IRQ_EN`` with the new enables
+     - ``ahb_irq`` follows the new enables from ``T + Tf``.
+   * - A ``CTRL`` write out of range ends its data phase at ``T``, and a ``STATUS`` write with
+       bit 5 set, right behind it, at ``T + Tf``
+     - No read falls between the two writes. A read right behind the ``STATUS`` write shows
+       ``VLIMIT_ERR`` clear.
+     - ``VLIMIT_ERR`` is 1 for the one cycle from ``T`` and 0 from ``T + Tf``. With
+       ``IRQ_EN[5]`` set, ``ahb_irq`` is high for the one cycle from ``T + Tf``.
+   * - A ``STATUS`` write with bit 5 set ends its data phase at ``T``, and a ``CTRL`` write out
+       of range, right behind it, at ``T + Tf``
+     - A read right behind the ``CTRL`` write shows ``VLIMIT_ERR`` set.
+     - ``VLIMIT_ERR`` is 1 from ``T + Tf``.
+   * - ``ahb_hresetn`` is low at ``T``, which ends the data phase of a ``CTRL`` write out of
+       range
+     - Zero, as every read during the reset
+     - The reset wins. ``VLIMIT_ERR`` is 0 and ``CTRL`` holds its reset value. A write whose
+       address phase lies in the first cycle after ``ahb_hresetn`` rises is taken and sets
+       the bit as any other.
+
+At an edge at which ``test_mode`` is high, ``ahb_irq`` takes only the enabled bits 4:0, and the
+term of bit 5 is left out. ``STATUS`` and ``IRQ_EN`` read as usual. In release 3.2 the
+flops of ``VLIMIT_ERR`` and ``IRQ_EN[5]`` are spare flops that no scan chain loads (see
+Spare cells), so their set, clear and enable logic and bit 5 of the read data from
+``STATUS`` and ``IRQ_EN`` are not tested by scan. Held out of ``ahb_irq`` in test mode, their
+unknown values at capture cannot hide the faults of the other terms of the interrupt flop,
+which stays on chain 7. A pattern that reads ``STATUS`` or ``IRQ_EN`` captures an unknown bit
+5 in ``ahb_hrdata``.
+
 Control word
 ^^^^^^^^^^^^
 
diff -ruN a/model/mcd_model.py b/model/mcd_model.py
--- a/model/mcd_model.py
+++ b/model/mcd_model.py
@@ -9,6 +9,7 @@
 sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
 
 from model.front import FrontModel, MERGE_WAYS  # noqa: E402
+from model.registers import CTRL, RegisterBank  # noqa: E402
 
 QUIET_CYCLES = 64
 STALL_LIMIT = 300000
@@ -27,7 +28,11 @@
             from model.sweep import SweepModel
             sweep_class = SweepModel
         self.store = [0] * 1024
-        self.front = FrontModel(self.store, ctrl, ways)
+
+        # Write CTRL through the bank, which keeps the reset limit for one out of range
+        self.registers = RegisterBank()
+        self.registers.write(CTRL, ctrl)
+        self.front = FrontModel(self.store, self.registers.control_word(), ways)
         self.sweep = sweep_class(self.store)
 
     def idle(self):
diff -ruN a/model/registers.py b/model/registers.py
--- a/model/registers.py
+++ b/model/registers.py
@@ -0,0 +1,187 @@
+#!/usr/bin/env python3
+# Register bank model
+
+ID = 0x000
+CTRL = 0x004
+CMD = 0x008
+STATUS = 0x00C
+IRQ_EN = 0x010
+
+IDENTIFIER = 0x4D434431
+VLIMIT_RESET = 512
+TIMEOUT_RESET = 256
+VLIMIT_LOW = 3
+VLIMIT_HIGH = 1024
+
+DONE = 4
+VLIMIT_ERR = 5
+STICKY_MASK = 0x3F
+SCAN_TESTED_TERMS = 0x1F
+
+
+class RegisterBank:
+    """The fabric side of the bank, stepped once for each rising edge of clk_fabric. The
+    counters and the bits that come from the crossing (BUSY, CORE_RESET, PENDING) are left out
+    and read as zero here."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.vlimit = VLIMIT_RESET
+        self.timeout = TIMEOUT_RESET
+        self.sticky = 0
+        self.irq_enable = 0
+        self.irq = 0
+        self.data_phase = None
+
+    def control_word(self):
+        return (self.timeout << 16) | self.vlimit
+
+    def _after_write(self, write_data, events):
+        vlimit = self.vlimit
+        timeout = self.timeout
+        clear = 0
+        irq_enable = self.irq_enable
+        if self.data_phase == CTRL:
+            requested = write_data & 0x7FF
+            if VLIMIT_LOW <= requested <= VLIMIT_HIGH:
+                vlimit = requested
+            else:
+                events |= 1 << VLIMIT_ERR
+            timeout = (write_data >> 16) & 0xFFFF
+        elif self.data_phase == STATUS:
+            clear = write_data & STICKY_MASK
+        elif self.data_phase == IRQ_EN:
+            irq_enable = write_data & STICKY_MASK
+        # A set wins over a clear in the same cycle
+        sticky = (self.sticky & ~clear) | events
+        return vlimit, timeout, sticky, irq_enable
+
+    def clock(self, address=None, write=False, size=2, write_data=0, events=0, test_mode=0,
+              reset=False):
+        """One rising edge. address, write and size describe the address phase that ends at
+        this edge (address None for no transfer), write_data is ahb_hwdata of the data phase
+        that ends at it, events holds the STATUS bits 4:0 that the crossing sets in this cycle,
+        and reset is ahb_hresetn low at the edge. Returns ahb_hrdata after the edge."""
+        if reset:
+            self.reset()
+            return 0
+        vlimit, timeout, sticky, irq_enable = self._after_write(write_data, events)
+
+        # Read data from the values after this edge
+        taken = address is not None and size == 2
+        read_data = 0
+        if taken and not write:
+            word = (address >> 2) & 0x3FF
+            if word == ID >> 2:
+                read_data = IDENTIFIER
+            elif word == CTRL >> 2:
+                read_data = (timeout << 16) | vlimit
+            elif word == STATUS >> 2:
+                read_data = sticky
+            elif word == IRQ_EN >> 2:
+                read_data = irq_enable
+
+        # Interrupt from the values before this edge
+        terms = SCAN_TESTED_TERMS if test_mode else STICKY_MASK
+        self.irq = int(bool(self.sticky & self.irq_enable & terms))
+
+        self.vlimit = vlimit
+        self.timeout = timeout
+        self.sticky = sticky
+        self.irq_enable = irq_enable
+        self.data_phase = (address >> 2 & 0x3FF) << 2 if taken and write else None
+        return read_data
+
+    def write(self, address, data):
+        """A lone word write with an idle bus around it."""
+        self.clock(address, write=True)
+        self.clock(write_data=data)
+
+
+def _transfers(bank, transfers, **kwargs):
+    """Back-to-back transfers (write, address, data, size), one address phase a cycle, then
+    one idle cycle. Returns the read data of each transfer."""
+    results = []
+    previous = 0
+    for write, address, data, size in transfers:
+        results.append(bank.clock(address, write, size, write_data=previous, **kwargs))
+        previous = data if write else 0
+    bank.clock(write_data=previous, **kwargs)
+    return results
+
+
+def _read(bank, address):
+    return _transfers(bank, [(False, address, 0, 2)])[0]
+
+
+def _self_test():
+    error_bit = 1 << VLIMIT_ERR
+    bank = RegisterBank()
+    assert _read(bank, CTRL) == 0x01000200
+    assert _read(bank, STATUS) == 0 and _read(bank, IRQ_EN) == 0
+
+    # Limits at both ends of the range and just outside them
+    for value, sets in ((3, 0), (1024, 0), (2, 1), (1025, 1), (0, 1), (0x7FF, 1), (0xF864, 0)):
+        bank.reset()
+        bank.write(CTRL, 0x00120000 | value)
+        legal = 3 <= value & 0x7FF <= 1024
+        assert _read(bank, CTRL) == 0x00120000 | (value & 0x7FF if legal else VLIMIT_RESET)
+        assert _read(bank, STATUS) == (error_bit if sets else 0), hex(value)
+
+    # Reserved bits of IRQ_EN, and a clear that leaves the bit alone
+    bank.reset()
+    bank.write(IRQ_EN, 0xFFFFFFFF)
+    assert _read(bank, IRQ_EN) == 0x3F
+    bank.write(CTRL, 2)
+    bank.write(STATUS, 0x1F)
+    assert _read(bank, STATUS) == error_bit
+
+    # A read in the data phase of the write shows the new value
+    bank.reset()
+    assert _transfers(bank, [(True, CTRL, 2, 2), (False, STATUS, 0, 2)])[1] == error_bit
+    assert _transfers(bank, [(True, STATUS, error_bit, 2), (False, STATUS, 0, 2)])[1] == 0
+    assert _transfers(bank, [(True, IRQ_EN, error_bit, 2), (False, IRQ_EN, 0, 2)])[1] == error_bit
+
+    # Set and clear in adjacent cycles, in both orders
+    bank.reset()
+    _transfers(bank, [(True, CTRL, 2, 2), (True, STATUS, error_bit, 2)])
+    assert _read(bank, STATUS) == 0
+    _transfers(bank, [(True, STATUS, error_bit, 2), (True, CTRL, 2, 2)])
+    assert _read(bank, STATUS) == error_bit
+
+    # A copy's set meets a clear of DONE, and the set wins
+    bank.reset()
+    bank.clock(STATUS, write=True)
+    bank.clock(write_data=1 << DONE, events=1 << DONE)
+    assert _read(bank, STATUS) == 1 << DONE
+
+    # The interrupt one cycle after the bit, and none in test mode
+    bank.reset()
+    bank.write(IRQ_EN, error_bit)
+    bank.clock(CTRL, write=True)
+    bank.clock(write_data=2)
+    assert bank.irq == 0
+    bank.clock()
+    assert bank.irq == 1
+    bank.clock(test_mode=1)
+    assert bank.irq == 0
+    bank.write(IRQ_EN, error_bit | 1)
+    bank.clock(events=1)
+    bank.clock(test_mode=1)
+    assert bank.irq == 1
+
+    # A wrong size changes nothing, and ahb_hresetn in the data phase wins
+    bank.reset()
+    _transfers(bank, [(True, CTRL, 2, 0)])
+    assert _read(bank, STATUS) == 0 and _read(bank, CTRL) == 0x01000200
+    bank.clock(CTRL, write=True)
+    bank.clock(write_data=2, reset=True)
+    bank.clock()
+    assert _read(bank, STATUS) == 0
+    print("registers self-test: pass")
+
+
+if __name__ == "__main__":
+    _self_test()
diff -ruN a/rtl/mcd.sv b/rtl/mcd.sv
--- a/rtl/mcd.sv
+++ b/rtl/mcd.sv
@@ -250,7 +250,8 @@
     .idle_event        (idle_event),
     .status_busy       (status_busy),
     .status_core_reset (status_core_reset),
-    .status_pending    (status_pending)
+    .status_pending    (status_pending),
+    .test_mode         (test_mode)
   );
 
   mcd_cdc u_cdc (
diff -ruN a/rtl/mcd_regs.sv b/rtl/mcd_regs.sv
--- a/rtl/mcd_regs.sv
+++ b/rtl/mcd_regs.sv
@@ -23,7 +23,8 @@
   input  logic             idle_event,
   input  logic             status_busy,
   input  logic             status_core_reset,
-  input  logic             status_pending
+  input  logic             status_pending,
+  input  logic             test_mode
 );
 
   localparam logic [31:0] IDENTIFIER = 32'h4D43_4431;
@@ -51,8 +52,10 @@
   logic [3:0]  errors_next;
   logic        done;
   logic        done_next;
-  logic [4:0]  irq_enable;
-  logic [4:0]  irq_enable_next;
+  logic        vlimit_error;
+  logic        vlimit_error_next;
+  logic [5:0]  irq_enable;
+  logic [5:0]  irq_enable_next;
   logic        pending_next;
   logic        control_write_next;
   logic        command_flush_next;
@@ -104,7 +107,8 @@
   assign timeout_next = write_ctrl ? ahb_hwdata[31:16] : control_timeout;
   assign errors_next = (errors & ~(write_status ? ahb_hwdata[3:0] : 4'b0)) | error_events;
   assign done_next = (done && !(write_status && ahb_hwdata[4])) || idle_event;
-  assign irq_enable_next = write_irq_enable ? ahb_hwdata[4:0] : irq_enable;
+  assign vlimit_error_next = (vlimit_error && !(write_status && ahb_hwdata[5])) || (write_ctrl && !vlimit_legal);
+  assign irq_enable_next = write_irq_enable ? ahb_hwdata[5:0] : irq_enable;
   assign control_write_next = write_ctrl;
   assign command_flush_next = write_cmd && ahb_hwdata[0];
   assign command_clear_next = write_cmd && ahb_hwdata[1];
@@ -125,6 +129,7 @@
       control_timeout <= TIMEOUT_RESET;
       errors <= '0;
       done <= 1'b0;
+      vlimit_error <= 1'b0;
       irq_enable <= '0;
       control_write <= 1'b0;
       command_flush <= 1'b0;
@@ -134,6 +139,7 @@
       control_timeout <= timeout_next;
       errors <= errors_next;
       done <= done_next;
+      vlimit_error <= vlimit_error_next;
       irq_enable <= irq_enable_next;
       control_write <= control_write_next;
       command_flush <= command_flush_next;
@@ -150,8 +156,8 @@
       case (word)
         WORD_ID: read_data = IDENTIFIER;
         WORD_CTRL: read_data = {timeout_next, 5'b0, vlimit_next};
-        WORD_STATUS: read_data = {21'b0, pending_next, status_core_reset, status_busy, 3'b0, done_next, errors_next};
-        WORD_IRQ_EN: read_data = {27'b0, irq_enable_next};
+        WORD_STATUS: read_data = {21'b0, pending_next, status_core_reset, status_busy, 2'b0, vlimit_error_next, done_next, errors_next};
+        WORD_IRQ_EN: read_data = {26'b0, irq_enable_next};
         default: read_data = '0;
       endcase
     end
@@ -160,14 +166,16 @@
   // Leave out the byte address, the burst flag and the reserved CTRL bits
   assign unused_inputs = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[15:11]};
 
-  // Register the read data and the interrupt
+  // Register the read data and the interrupt. The vertex limit term is held low in test mode,
+  // because in the metal-only fix its two flops are spares that no scan chain loads. An unknown
+  // term would hide the faults of the other terms at capture.
   always_ff @(posedge clk_fabric) begin
     if (!ahb_hresetn) begin
       ahb_hrdata <= '0;
       ahb_irq <= 1'b0;
     end else begin
       ahb_hrdata <= word_transfer && !ahb_hwrite ? read_data : '0;
-      ahb_irq <= |({done, errors} & irq_enable);
+      ahb_irq <= |({done, errors} & irq_enable[4:0]) || (vlimit_error && irq_enable[5] && !test_mode);
     end
   end
 
