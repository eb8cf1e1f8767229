Repair of the lost FLUSH and the late PENDING
=============================================

This record covers the repair of two faults seen at the ports of every release up to 3.1,
and the compact layout of the repaired RTL with its sign-off (runs 23a and 23 in the table
of runs). No release was cut.

The faults
----------

A ``FLUSH`` set ingest's flush flag only while a batch was open, and the flag made the next
admission a close. A polygon whose first beat the port had taken but that stage 2 had not
yet admitted was not covered. With no batch open the command was dropped, so with
``TIMEOUT`` 0 that polygon stayed in an open batch for good and ``STATUS`` read ``BUSY``.
With a batch open, that polygon's own admission became the close, and it opened a batch of
its own. The reference model followed the same rule.

``STATUS.CORE_RESET`` came straight from the fabric synchronizer, while ``PENDING`` saw the
core reset only through ``resend``, loaded from the same synchronizer one fabric cycle later.
One read at the start of each core reset showed ``CORE_RESET`` set and ``PENDING`` clear.

The repair
----------

Ingest counts the polygons between the port and stage 2's decision (admitted into a batch,
or rejected) and keeps a flush mark for each. The input buffer and the two stages hold at
most four beats, so a 3-bit count and four marks cover every case. A command marks the
youngest waiting polygon and sets the flush flag when that polygon is decided, or at once
when none waits, and only if a batch is open then. The model does the same with a list of
marks. ``status_pending`` now includes the synchronized core reset itself. The change adds
seven core flops, so chains 0 to 5 carry 1,586 flops and chain 6 carries 1,581.

A review of the changed specification by reading found seven faults in the documents, rows
K1 to K7 of the design review (the ``CMD`` text against a polygon taken before the last
close, the clearing of the flag at a close, a refused admission and the mark, the cycle in
which a command applies, a batch of rejected polygons, two stale statements, and ``PENDING``
in the interface). All were fixed in the documents. The RTL already behaved as the fixed
text says.

Tests
-----

The tests were written from the interface, apart from the RTL, and run as parts of the
existing ``+test=batches`` and ``+test=registers`` runs, so that the bench keeps twelve runs.
On the old RTL they fail at both core periods:

::

  flush A: no trapezoid of P2 2000 core cycles after the last beat at the ports, STATUS 00000100
  flush B: P came out in batch 2 tag 0, expected batch 1 tag 2
  reset pending 0: STATUS 00000200 in a read 7.012 ns after rst_core_n fell shows CORE_RESET with PENDING clear

On the repaired RTL every run passes at 1.1765 ns and at 1.000 ns. The model's self-test adds
the comb of 61 teeth with a rectangle behind it, a flush on a polygon with ``batch_end`` and a
flush with nothing taken, and the old model fails the first. ``make cases`` writes the same
trace files, because no case carries a command. ``make check-function`` at da64e85 gave
coverage of 99.8% of lines and 99.3% of branches and 29 of 30 and 19 of 20 mutants caught
(survivors 16 and 103, the merge sorter's run bounds, which ``make
mutant-invariant-proofs`` covers).

Layout and sign-off
-------------------

Run 23a was ``make signoff-compact`` from a clean checkout of da64e85. The layout and every
layout check up to the scan shift passed, and the shift stopped because the chain length
1,581 was not in the specification's scan table. The table was corrected (757d062).

Run 23 was ``make signoff-compact`` from a clean checkout of 757d062 beside the project's lock,
with an empty build folder, in 57 minutes. Every layout check passed, and the sign-off ended:

::

  spare: pass  the pool of 533 spare and tie cells takes 62.2 um2, 0.58% of the 10757.0 um2 of the other standard cells, within 1.0%
  clock: pass  insertion delay 253.6 ps within 350 ps
  vt: pass  SLVT share 9.2% within 32.0%
  SIGNOFF PASS mcd_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (SS unless named)
     - Release 3.1 (run 22r)
     - Run 23
     - Limit
   * - Setup slack of ``clk_core``
     - +40.5 ps
     - +76.8 ps
     - 0 or more
   * - Smallest hold slack (FF)
     - +12.3 ps
     - +11.5 ps
     - 0 or more
   * - Insertion delay of ``clk_core``
     - 266.6 ps
     - 253.6 ps
     - 350 ps
   * - Static drop, ``VDD`` and ``VSS`` (estimate)
     - 1.60%, 1.42%
     - 1.50%, 1.42%
     - 2%
   * - Placed cells, SLVT share
     - 72,741, 9.8%
     - 72,936, 9.2%
     - 32% SLVT
   * - Power on the workload (TT, estimate)
     - 64.0 mW
     - 63.8 mW
     -
   * - Router violations, judged DRC markers
     - 0, 0
     - 0, 0 (the sign-off's own draw of 58 windows)
     - none

The worst setup path is in the comparator as before (``point_dy_1[17]`` to
``above_high_2[21]``). At the fast corner the worst setup path ends at the new logic
(``vtx_valid`` to ``u_ingest.flush_pending``, +244.1 ps). The layout is new, so its setup slack
is not comparable path by path with release 3.1's, whose loss against 3.0 came from the tree's
clustering over the spares.

Not run or not checked
----------------------

- No DRC draws beyond the sign-off's own 58 windows were made on run 23's layout.
- ``make signoff`` (the full-size layout of both grades) was not run with the repaired RTL.
- Two commands whose marks fall on different waiting polygons are not tested at the ports.
- The ECO 2 patches were not brought onto the repaired RTL and testbench.
