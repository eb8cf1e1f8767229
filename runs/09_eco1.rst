ECO 1: idle notice
==================

ECO 1 adds ``STATUS[4] DONE`` and ``IRQ_EN[4]`` to release 1.0 on its routed database, as the
requirements' rule for a change asked for as an ECO says. The RTL, model, testbench and
specification changes are the patch ``eco/eco1/eco1.patch``, which ``make eco1-source``
applies to a copy under ``build/eco1/src``. The frozen RTL and the scripts of release 1.0 are
unchanged, and run 12 shows that ``make signoff`` still rebuilds release 1.0 (see Release 1.0
after the ECO).

The idle pulse is made in the core once the busy flag is low and every event has reached the
counters, and it travels in the counter copy, so that a read that shows ``DONE`` also shows
complete counters and error flags (Pinfish-MCD specification, section Idle notice). The
testbench found one fault of the first RTL: after ``ahb_hresetn`` a copy loaded before the
reset is taken first, so the notice of work that ended during the reset came in the second
copy and set ``DONE`` 12 fabric cycles after the release. The fabric side now drops the idle
flags of the first two copies after the reset (``idle_primed``, review row V1). The review of
the patched specification then found twelve faults of the text, all fixed in it (rows F1 to
F12), and none in the RTL.

Gate change
-----------

``eco/eco1/derive.py`` compares the fan-in cones of the changed flops in the released flat
netlist (written from release 1.0's ``7_eco.odb``) and in a flat synthesis of the patched RTL
with the settings of the release. The changed endpoints are the next states of
``u_regs.ahb_hrdata[4]`` and ``u_regs.ahb_irq``, and the seven new flops. Only cells whose
whole fanout lies inside the old cones are removed. The new cones are taken whole, with
buffers looked through, and their border nets are mapped to the release by flop name, and for
input ports through their input buffers.

::

  derive: 2 changed flops, 7 new flops
  derive: old cones 68 cells, 9 removed with their whole fanout inside
  derive: new cones 99 cells, 82 border nets
  derive: 218 nets touched, routing budget 273 nets
  derive: the frozen targets and exceptions of signoff/mcd_eco1.toml match the change

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Cells
   * - Removed (6)
     - Read-data select of bit 4: ``_063444_``, ``_063445_``, ``_063446_``, ``_063447_``,
       ``_063449_``, ``_082419_``
   * - Removed (3)
     - Next state of the interrupt flop: ``_074229_``, ``_074533_``, ``_074534_``
   * - Added flops (7)
     - ``u_regs.done``, ``u_regs.irq_enable[4]``, ``u_cdc.idle_event``, ``u_cdc.idle_primed``
       (fabric), ``u_cdc.core_work``, ``u_cdc.idle_seen``, ``u_cdc.snapshot_idle`` (core),
       all ``SDFHx1``
   * - Added logic (99)
     - 40 inverters, 40 AND, OR and NAND gates, 19 AO and OA gates

``eco/eco1/apply.tcl`` then edits release 1.0's ``7_eco.odb`` with database commands: it
removes the nine cells, adds the new ones, places each new flop on the release's register
that it mirrors (``u_regs.done`` on ``u_regs.errors[3]``, for example) and each logic cell at
the mean of its placed neighbours, and legalizes them with every other cell locked. Each new
flop is clocked from the leaf of the nearest flop that synthesis gave the same clock, at
0.3 to 0.9 um, and put on a chain of its clock ahead of the nearest chained flop. The changed
nets are routed again incrementally. The existing post-route ECO stage found nothing to
repair, and the finish stage filled and extracted the layout.

::

  eco1: removed 9 cells
  eco1: added 99 logic cells and 7 flops
  eco1: 204 nets rerouted, 0 router violations
  7_eco: Result: nothing to repair, since every mode and corner meets setup and hold and no pin breaks a limit

.. image:: eco1_region.png
   :width: 60%

The picture shows the region of the change on the final layout: the new logic in orange, the
new flops in red, and where the removed cells stood in blue.

Frozen figures
--------------

The targets were set from the derivation before the sign-off run, and ``make eco1-change``
fails when the derivation and the configuration's targets or ``except`` list disagree. The
routing budget is the 218 nets that the change touches, including the clock leaf and the
chain link of each new flop, plus a quarter for neighbours that the detailed router takes up
again. That allowance was set after a trial of the layout step, in which the router changed
17 nets beside those it was given.

Run 13 (``make signoff-eco1`` from a clean checkout of 7349361, with ``--record`` for the new
configuration's figures):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Target
     - Run 13
   * - ``cells_added``
     - 106
     - 106
   * - ``cells_removed``
     - 9
     - 9
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
   * - ``nets_rerouted``
     - 273 at most
     - 232

The kept items ``ports``, ``pins``, ``pin_order``, ``outline`` and ``placement`` passed with
no change beyond the nine listed removals. ``clock_tree`` is not kept, because each new flop
adds a sink. That no buffer of the tree moved or changed size follows from ``placement`` and
``cells_resized``. The abstract ``mcd.lef`` of release 1.1 is equal byte for byte to that of
release 1.0.

Timing by clock
---------------

Worst slack in ps from the sign-off reports (``make clock-slack``): release 1.0 from run 12,
release 1.1 from run 13.

.. list-table::
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - Clock
     - Mode
     - SS setup, 1.0
     - SS setup, 1.1
     - FF hold, 1.0
     - FF hold, 1.1
   * - ``clk_core``
     - func
     - +114.2
     - +114.2
     - +11.3
     - +11.3
   * - ``clk_fabric``
     - func
     - +488.6
     - +474.5
     - +16.3
     - +16.6
   * - crossings and reset
     - func
     - +936.5
     - +936.3
     -
     -
   * - ``clk_core``
     - shift
     - +5,527.2
     - +5,510.2
     - +11.3
     - +11.3
   * - ``clk_fabric``
     - shift
     - +5,315.8
     - +5,301.6
     - +16.3
     - +16.6

The fabric setup slack fell by 14.1 ps at SS, because the new read-data cone of bit 4 starts
at the AHB-Lite address inputs. The core's worst paths are unchanged. At FF the hold slack
of ``clk_core`` went from 11.33 to 11.25 ps.

Checks
------

From run 13:

::

  derive: the frozen targets and exceptions of signoff/mcd_eco1.toml match the change
  views-check: 9 passed, 0 failed
  views-check-test: the read-back failed on each damaged copy, as it must
  Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
  chains: chain 7 on clk_fabric, 381 flops: in the plan
  SCAN PASS
  RESET X PASS
  clock: pass  insertion delay 255.0 ps within 350 ps
  vt: pass  SLVT share 5.8% within 32.0%
  PASS  equiv        6 of 6 items passed, 374 s
  PASS  frozen       6 of 6 items passed, 412 s
  PASS  crossings    10 of 10 items passed, 470 s
  PASS  mutants      2 of 2 items passed, 1709 s
  PASS  drc          3 of 3 items passed, 1726 s
  PASS  ir           2 of 2 items passed, 1887 s
  PASS  rtl          7 of 7 items passed, 2002 s
  PASS  goals        13 of 13 items passed, 0 s
  SIGNOFF PASS mcd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own equivalence proof compares the ECO's final netlist with the patched RTL, registers
free and ``scan_en`` held at 0. Sign-off's ``equiv`` proved all 11,485 registers and 293
outputs equal to the patched synthesis, and ``rtl`` proved 11,255 of 11,487 next states equal
to the patched RTL, with 232 of 35,342 compare points resting on 64 random runs of 20,000
cycles. The testbench on the patched RTL covered 99.8% of lines and 99.1% of branches, and
caught 29 of 30 and 18 of 20 mutants. The survivors are the two of the merge sorter and a new
one in the chain store (``read_pending`` stuck at 1, so that the read register takes the
bank's output in every cycle), which no run shows and which is not proved equivalent either.
No survivor lies in the register bank or the crossing unit. ``record`` was not compared in
this run, because it wrote the figures.

Release 1.1
-----------

Run 13r ran ``make release-eco1 FLOW_THREADS=8 SIGNOFF_JOBS=12`` in the checkout of run 13
after it had taken the recorded figures (commit 2542473, which adds only them and the
picture). ``eco1-ready`` found the ECO layout built from the same inputs and rebuilt nothing,
and the sign-off with the release bars passed in 40 minutes:

::

  PASS  equiv        6 of 6 items passed, 499 s
  PASS  rtl          7 of 7 items passed, 1928 s
  PASS  goals        13 of 13 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mcd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  release: writing build/release/mcd-1.1-2542473b78bd
  release: 17 files in build/release/mcd-1.1-2542473b78bd

``RELEASE`` holds ``version 1.1``, ``commit 2542473b78bdb0096eb157a471dd8c4bf55c9912`` and
``verdict PASS``. The checksums from ``SHA256SUMS``:

::

  61288f764b622749c8322921f1130bb264871ff4f0399320d9685c8315b57a86  mcd.gds
  f45db2ada23c083ecbb7ef6809db0dafe346f499314280a2027a79f50cc2c176  mcd.lef
  a31954be029cab06e5dba3345f65f99dfd959f6caaaf23a5bd6b40e104cc7059  mcd.spef
  4b6fa62f4f648e81d210200db772f6d8fafa49a3c30f9a30b30bf46089d027ae  mcd.v
  36fe2509424350be46421ce1d3e99b025384dc532311826b390a14bbfb362b2c  mcd_clock_balance.txt
  a985e20c5e7f2f5bfe83df1b42e8a628babde0d18192bcab687d2468ec8bbe6e  mcd_fast.lib
  0312c97c8f389d9473711ddfe2d459ee76cd9b3f69b74572738b28d5d66f4b52  mcd_func_fast.sdc
  76ec23bde98ea3b2eab99a95081fbf0cab656c5d7282352f17ad7febd023394b  mcd_func_slow.sdc
  ce21c282cf068d66f31b9fae20dcf3a7ab38a4eb0f63669bab8cd815f9d2ccdf  mcd_func_typical.sdc
  ded57ee8cc5c0c7640d50b7ce15407edfa4417feb88c21f0c68b4b9a186e9d07  mcd_shift_fast.sdc
  65fffcfb167d872818fd449ed1a3103d0ecdf1fa0cc4fc25087dd2a9f1bb65fa  mcd_shift_slow.sdc
  1efa23730ef6f9272d617e9f32484c6c3b9d6b9fa0f48e8483023c08b8080d7b  mcd_shift_typical.sdc
  729566a5185e579f917011c86569ec2433ccaf4b38adc6e57bed78fdb5b7fd9e  mcd_slow.lib
  5d79b10860fae9a77afb8a2cdf7969b107347d60bff5b9fe52956f5b8d501ca3  mcd_typical.lib

Of these, ``mcd.lef`` is equal to that of release 1.0 (run 10r) byte for byte.

Release 1.0 after the ECO
-------------------------

Run 12 ran ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=8`` from a clean checkout of f2d0fef,
whose layout inputs are those of 12fb5d7. It gave SIGNOFF PASS with 29 checks and the
figures of run 10, and its ``7_eco.odb``, final DEF and final netlist are equal byte for byte
to those of run 11. The commits of the ECO add files, two include lines and one CI target to
the ``Makefile``, and change no file that the release's flow or its sign-off configuration reads,
so the ECO's own runs rebuild the same ``7_eco.odb`` before the change.

What failed or went unchecked
-----------------------------

* The first attempt at run 13, from a clean checkout of 24c003c, stopped at the ECO's scan
  shift, because the target did not build the cell models that the simulation reads. The
  target now depends on them (8601240), and run 13 was started again from the start of the
  ECO's steps.

* The two surviving mutants of the merge sorter (16 and 103) were not proved equivalent.
  ``make mutant-proofs`` synthesizes the mutated RTL and the design alike and compares them
  with the equivalence tool, on the whole top and on the merge sorter alone. Each attempt
  ended undecided when its time budget of 1,200 s ran out, and no attempt showed a
  difference. ``make mutant-proofs-test`` shows the same driver failing on an observable
  mutant. Both mutants stay listed.
* A wrap of a counter's low half at the end of work, which moves each bound by one cycle, is
  not tested. Neither are findings F3, F4, F6 and F9 of the review.
* The testbench drives the fabric-reset window at two clock phases only.
