Sign-off from a clean checkout
==============================

The whole build was run once from a fresh clone of commit 396745a, with an empty ``build``
folder: ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=8``. It synthesized the RTL of the freeze,
took it through every layout stage to GDS, wrote the hand-off views and the picture, ran the
project's own checks of the final layout and then the sign-off command. The run took
33 minutes, of which the command took 29.

::

  clock: pass  insertion delay 276.2 ps within 350 ps
  vt: pass  SLVT share 4.1% within 32.0%
  utilization: pass  53.3% within 52.5% to 54.0%
  target-checks-test: each check failed on its wrong input, as it must
  SCAN PASS
  scan-shift-test: the bench failed chains 0 and 2 and passed the others, as it must
  RESET X PASS
  reset-x-test: the bench found trap_valid unknown after reset, as it must
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mcd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout is the one of run 04, figure for figure, so the flow repeats at a fixed thread
count. ``record`` compares the main figures with ``runs/signoff.csv`` from run 04.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run 04
     - Run 05
   * - Setup, functional, SS (ps)
     - +28.8
     - +28.8
   * - Hold, worst (shift, FF) (ps)
     - +6.8
     - +6.8
   * - Latest core clock pin, SS (ps)
     - 276.2
     - 276.2
   * - Power (mW)
     - 54.4
     - 54.4
   * - Static IR drop
     - 1.55%
     - 1.55%
   * - Placed cells
     - 71,779
     - 71,779

The DRC deck ran on 64 of the die's 320 windows, as the command draws them, and SRAM timing,
power and IR drop rest on the macro's typical-only view and the assumed 3 mW, so those
figures are estimates. The commits after 396745a change no layout input: the test targets,
the picture's colours, the testbench build, and an RTL check that synthesis leaves out
(the netlist is the same cell for cell).

The same command ran again from a clean checkout of commit e205510, after the RTL change of
the bank access checks, the testbench build in the simulator's compiled mode and the README.
It gave SIGNOFF PASS with 29 checks, the same figures and the same own checks (run 06 in the
table).

``make release`` then ran in the same checkout. The sign-off with the release bars gave
SIGNOFF PASS with 29 checks, and the release script wrote the GDS, LEF, the three Liberty
views, the netlist, the SPEF, both SDCs and the sign-off report with their checksums:

::

  SIGNOFF PASS mcd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  release: writing build/release/mcd-e2055106d45d
  release: 12 files in build/release/mcd-e2055106d45d
