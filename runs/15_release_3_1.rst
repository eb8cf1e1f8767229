Release 3.1
===========

This record covers the analysis of the compact layout's setup slack, the sign-off and release
of the compact layout with spares as release 3.1, the DRC draws of releases 3.1 and 2.1, the
equivalence tool's proof of mutant 106, the pool's area figure and the list of used spares
(runs 20d2 and 22 to 22r in the table of runs).

Where the setup slack went
--------------------------

Release 3.0 closed ``clk_core`` at +79.0 ps at SS, the first layout with spares (run 21) at
+54.7 ps and the candidate with its tree buffers near the straps (run 21f) at +40.5 ps. To
compare the three on the same footing, release 3.0's layout was rebuilt from a clean checkout
of a9b25d1 (run 22a), and ``flow/path_report.tcl`` and ``flow/path_detail.tcl`` were run on
each final database with the flow's own extraction (``8_final.spef``) and the 1 GHz
constraints. On this extraction the worst slacks are +64.8, +38.2 and +23.5 ps, so the two
steps cost 26.6 and 14.7 ps, against 24.3 and 14.2 ps at sign-off.

Each path's slack splits into the clock (capture arrival with CRPR less launch arrival), the
data path (cells and wires from the launch flop's clock pin to the D pin) and the capture
flop's setup time. The worst groups are the comparator's registers in the sweep, at x 130 to
160 um and y 65 to 85 um, as in every release:

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Worst path of the group, flow extraction
     - Slack
     - Clock
     - Data
     - Setup time
   * - ``below_high_2``, release 3.0
     - +64.8 ps
     - -17.5 ps
     - 848.1 ps
     - 34.7 ps
   * - ``below_high_2``, run 21
     - +38.2 ps
     - -38.9 ps
     - 867.2 ps
     - 20.7 ps
   * - ``above_low_2``, run 21
     - +73.4 ps
     - -29.5 ps
     - 831.9 ps
     - 30.1 ps
   * - ``above_low_2``, run 21f
     - +23.5 ps
     - -30.6 ps
     - 880.7 ps
     - 30.2 ps

First step, spares added (release 3.0 to run 21). On the worst group the clock lost 21.4 ps
(launch 14.9 ps later, capture 6.5 ps earlier) and the data path 19.1 ps, of which a smaller
setup time won back 13.9 ps. Over the 12 worst groups the clock lost 6.3 ps and the data path
5.7 ps on average. The clock loss lies in the tree. In release 3.0 the launch flop
``point_dy_1[1]`` and the capture flop ``above_low_2[18]`` share the tree down to
``clkbuf_5_27__f`` (213 ps). With the spares in place the tree builder clustered them apart at
``clkbuf_3_5__f`` (115 ps), and the launch branch runs through a ``BUFx4f`` that drives one
``BUFx6f``, which drives four buffers at a 52 ps slew. The comparator's launch flops are
clocked 10 to 15 ps later than in release 3.0, and the shorter common path leaves less
pessimism to remove.

Second step, tree buffers moved (run 21 to run 21f). The tree has the same buffers and
branches. The move shifted 313 of its 745 buffers by 1.3 um on average and 4.3 um at most, and
the clock at the worst groups' flops changed by 3 ps or less (below 2 ps on ``below_high_2``
and ``above_low_2``). The loss is in one data cone. In run 21f the inverter
``rebuffer6601`` that ``point_dy_1[1]`` drives has 22 loads (13.7 fF, a 79 ps slew at
sign-off's SS parasitics), where run 21 has 6. Both layouts leave the tree stage with 6 and 7
loads on it. The global route stage's repair merged the loads in run 21f, judged on
global-route parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path ``point_dy_1[1]`` to ``above_low_2[18]``, placement parasitics
     - Run 21
     - Run 21f
     - Change
   * - After the tree and its repair (``5_1_cts``)
     - +79.6 ps
     - +105.5 ps
     - +25.9 ps
   * - After the global route stage (``6_global_route``)
     - +72.3 ps
     - +21.7 ps
     - -50.6 ps
   * - Loads on ``rebuffer6601`` at that stage
     - 6
     - 22
     -

The flow's own stage reports had the candidate ahead after the tree (-7.6 ps against -13.5 ps)
and after global route (+18.4 ps against +15.7 ps), and behind only after detailed routing
(+23.5 ps against +34.2 ps).

Decision. The moves cost no clock slack, and the data loss comes from a repair choice at
global route in a cone that the moves barely touched (4 moved buffers lie within 10 um of it,
none by more than 2.3 um). No change at the cause of the drop is warranted, so the candidate
is kept. The 3.0 to 3.1 loss of the first step stays. It comes from the tree builder's
clustering of the comparator over a placement with spares, and any change there would build a
different tree under the database that ECO 2 starts from, for a target that is met by 40 ps.

Sign-off and release
--------------------

Run 22 was ``make signoff-compact`` from a clean checkout of 1e2bdaa beside the project's lock
(the layout inputs are those of run 21f, whose DEF it rebuilt byte for byte). Every layout
check passed, among them the spare check, the floorplan and abstract checks, the scan chains
and reset runs, the insertion delay, the SLVT share and the starting utilization, and the
sign-off with ``--record`` ended:

::

  SIGNOFF PASS mcd_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures went into the sign-off record (45bb6aa), against which the release run compares.
The worst setup path is the one analysed above, ``point_dy_1[2]`` to ``above_low_2[18]``
at +40.5 ps. The drop is 1.60% on ``VDD`` (11.2 mV at a cell at 93.0, 30.0 um) and 1.42% on
``VSS`` (10.0 mV at the SRAM of bank 2).

Run 22r was ``make release-compact`` from a clean checkout of 45bb6aa, the record's commit,
beside the project's lock and with an empty build folder (105 minutes beside DRC draws).
Synthesis and the layout were rebuilt and gave the DEF of run 22 byte for byte, every layout
check passed (the spare check now reading the empty list of used spares and printing the
pool's area as the specification defines it), and the sign-off with the release bars ended:

::

  spare: pass  the pool of 533 spare and tie cells takes 62.2 um2, 0.58% of the 10775.5 um2 of the other standard cells, within 1.0%
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mcd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  release: 17 files in build/release/mcd-3.1-45bb6aa72bf2

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (SS unless named)
     - Release 3.0 (run 19r)
     - Release 3.1 (run 22r)
     - Limit
   * - Setup slack of ``clk_core``
     - +79.0 ps
     - +40.5 ps
     - 0 or more
   * - Smallest hold slack (FF)
     - +12.5 ps
     - +12.3 ps
     - 0 or more
   * - Insertion delay of ``clk_core``
     - 269.1 ps
     - 266.6 ps
     - 350 ps
   * - Static drop, ``VDD`` and ``VSS``
     - 1.70%, 1.42%
     - 1.60%, 1.42%
     - 2%
   * - Placed cells, SLVT share
     - 72,579, 9.8%
     - 72,741, 9.8%
     - 32% SLVT
   * - Power on the workload (TT, estimate)
     - 63.8 mW
     - 64.0 mW
     -
   * - Coverage (lines, branches), mutants
     - 99.8%, 99.1%; 29 of 30, 18 of 20
     - 99.8%, 99.1%; 29 of 30, 18 of 20
     - 90%; 26 of 30, 14 of 20

DRC windows
-----------

The sign-off's DRC check runs the deck on a sample of the die's windows, and ``--seed`` draws
others. DRC draws ran beside the other runs on each release layout at 2 or 3 jobs (runs 20d2
and 22d), and ``flow/drc_windows.py`` counted the windows that they covered. Every draw passed
with no judged marker.

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 16 15 15

   * - Layout
     - Draws
     - Windows covered
     - Never drawn, over an SRAM (half, part)
     - Never drawn, cells on the edge
     - Never drawn, cells inside
   * - Release 3.1 (run 22d)
     - 23
     - 239 of 288
     - 40, 4
     - 3 (10,0 0,12 0,15)
     - 2 (10,1 16,9)
   * - Release 2.1 (run 20d2)
     - 20
     - 239 of 320
     - 48, 6
     - 16
     - 11 (10,1 18,1 10,2 18,2 18,3 18,4 5,11 6,11 1,14 5,14 7,14)

On release 3.1 the draws were the sign-off's own (run 22) and ``--seed`` 2 to 13, 21 to 26 and
31 to 34, up to six at a time at 2 jobs. Their queues were stopped once 20 draws had ended,
and the three still running then were let finish, which gives 23. Two windows inside the die
were never drawn. On release 2.1, ``--seed`` 15 to 20 were added to release 2.0's 14 draws. The
windows of release 2.0's ``--seed`` 2 to 9, whose folders were gone, were found again by
starting those draws until the sign-off had written its clipped windows and stopping them
before the deck ran. The 14 draws then covered 230 windows, as recorded for release 2.0, and
their deck results are release 2.0's.

Mutant 106 and the equivalence tool
-----------------------------------

The equivalence tool's proof of mutant 106 against the design ran at the top (run 22e,
``make mutant-proofs MUTANT_TOP=mcd MUTANT_PROOFS=chain_store_106 MUTANT_BUDGET_S=3600`` with 3
threads, the mutant as ``tests/mutants/chain_store_106.patch``). Both netlists were
synthesized alike (61,904 and 61,637 cells), and the proof ended without an answer after
762 s:

::

  diagnosis: registers without partner (none found): golden u_chain_store.read_pending$_DFF_P_
  diagnosis: 51 points rest on registers without partner and were not compared in full
  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 759 s

The mutant's output register loads in every cycle, so between reads it holds values that the
design's does not, and no pairing of registers relates the two. The tool's hint, to let
registers without a reset power up as chosen after the reset, would weaken the claim and was
not taken. The open tools' invariant proof (``make mutant-invariant-proofs``) stays the proof
of record for mutants 16, 103 and 106, and the Tools page says so.

The pool's area
---------------

The specification gave the pool as 62.2 um2 and 0.58%, and the spare check and the README as
60.4 um2 and 0.56%. The check had counted spare cells of LEF class ``CORE`` only, which left
out the 41 tie cells (``CORE TIELOW``), and the README had taken the share on the final cells
where the check took it on the placed ones. The specification's Checks now define the figure
once (rule S7): the LEF area of every ``spare_*`` cell, ties and used spares included, against
the area of every other standard cell of the same database, taps and fill aside, at most 1%,
and the figure of a layout is the one printed on its final database. The check prints 62.2 um2
and 0.58% on release 3.1 (0.60% on the legal placement that CI checks), which the
specification and the README now give.

Used and unused spares
----------------------

``flow/spares_used.txt`` lists the spares that a fix has connected, one name a line. It is
empty for release 3.1, and ``SPARE_USED`` points a fix at its own list, whose names the fix's
sign-off configuration also gives under ``[frozen]`` ``except``. The spare check holds the
tie, load, clock and chain rules to the unlisted spares only and fails on a missing list or a
listed name that is no spare. The equivalence script takes only unlisted spares out of its
netlist copy, keeps a tie cell that a kept cell reads, and stops before the proof when an
unlisted spare has a load. The class counts and the area still cover the pool as built, and
the check prints the used count of each class.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Test
     - In CI
     - Result (clean clone of 45bb6aa, ``make ci-compact``)
   * - ``spare-used-test``
     - yes
     - A spare inverter taken off its tie and given a load passes while a test list names it,
       and fails on the tie and load rules with the empty list. A list naming ``spare_41_0``
       and a missing list fail.
   * - ``spare-equivalence-test``
     - yes
     - An AO21 and two inverters of group 0 put in front of ``vtx_ready``: unlisted, the
       preparation stops on the three loaded spares; listed, they and their tie cell stay in
       the copy and the other 529 spares go. A missing list fails.
   * - ``spare-proof-test``
     - no
     - The full proof of that netlist is equivalent, and a copy with the second inverter
       bypassed is not (about three minutes).

The netlist copy of the release's own netlist is byte for byte what the script wrote before.
These scripts build nothing, so release 3.1's layout did not change.

Not done or not checked
-----------------------

* The setup slack lost with the spares (clock tree clustering) was analysed, not recovered.
* DRC was drawn 23 times on release 3.1 and 20 times on release 2.1, and 2 and 11
  standard-cell windows inside the die were never drawn.
* The equivalence tool gave no answer on any of the three surviving mutants, and the
  sign-off still counts them as survivors.
* The floorplan check still skips every spare flop by name and does not read the list of
  used spares, and a listed spare flop is not held to the rule that keeps spares off the
  chains. Both matter first for a fix that uses spare flops.
* The netlist parsing of the equivalence script assumes the netlist writer's plain layout.
* ``make signoff`` was not run again for release 2.1.
