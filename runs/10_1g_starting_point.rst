1 GHz starting point
====================

The 1 GHz grade of mcd is the same block, pins and outline as the 850 MHz grade, with
``clk_core`` at 1.000 ns. Every other limit of the specification stays, the time outside the
block on every port included. This record gives the grade's constraints, shows that they
differ from the 850 MHz ones only in what follows from the core period, and times the head's
placed database with both grades to show how far placement stands from the new period. No
layout was built for 1 GHz.

Constraints
-----------

Each mode has one body, and each grade a short file that sets ``core_period`` and sources
the body from the project's root, as sign-off, the flow and synthesis all read it. The body
derives every figure that depends on the period, in whole ps rounded down, so that a bound is
never longer than the period.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Figure
     - Rule
     - 850 MHz (ps)
     - 1 GHz (ps)
   * - ``clk_core`` period, functional
     - set by the grade's file
     - 1176.5
     - 1000
   * - Core reset bound, crossing bounds (both modes)
     - one core period
     - 1176
     - 1000
   * - ``scan_en``, ``test_mode``, chains 0 to 6, functional
     - half the core period
     - 588
     - 500
   * - ``scan_in[7]``, ``scan_out[7]``, functional
     - half the fabric period
     - 1176
     - 1176

The flow's scripts that read a constraint file as text (the timing model's driver filter and
the hand-off replay) and the three tests that plant faults in the constraints now take a copy
with the bodies in place (``flow/sdc_inline.py``). The ECO test still makes ``clk_core``
120 ps shorter and leaves the bounds and budgets at their 850 MHz values.

``make grade-sdc`` resolved both grades' constraints at SS on the final layout of a clean
checkout of 281e37d and compared them command by command. Only the core clock, the three
bounds and the two core scan budgets differ, and each budget moves by exactly 88 ps:

::

  - create_clock -name clk_core -period 1176.5 -waveform {0 588.25} [get_ports clk_core]
  + create_clock -name clk_core -period 1000 -waveform {0 500} [get_ports clk_core]
  - set_input_delay -clock clk_core -max 833.914 [get_ports {scan_en test_mode scan_in[0] ...}]
  + set_input_delay -clock clk_core -max 745.914 [get_ports {scan_en test_mode scan_in[0] ...}]
  - set_output_delay -clock clk_core -max 342.086 [get_ports {scan_out[0] ... scan_out[6]}]
  + set_output_delay -clock clk_core -max 254.086 [get_ports {scan_out[0] ... scan_out[6]}]
  - set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_core_n]
  + set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
  grade_sdc_diff: 6 of 44 commands differ, each in a figure that follows from the core period
  grade_sdc_diff: 2 of 29 commands differ, each in a figure that follows from the core period

The two crossing bounds of each mode move from 1176 to 1000 as well (the second count is
scan shift). The bound on the core reset and copy toggle wires, half a core period, came
later and adds a seventh functional command that differs, from 588 to 500, which
``make grade-sdc`` now checks as half of each period. ``make grade-sdc-test`` moves the vertex stream's budget in a copy and sees the
comparison fail. The early sign-off (``--early`` on the placed DEF) passed ``sdc``,
``constrained`` and ``exceptions`` for both grades (``max_delays_ns=1.176`` and ``1``), and
``--only design`` passed with the grade's configuration.

The 850 MHz constraints resolve as before. The six hand-off constraint files, resolved at
SS, TT and FF on the same final layout before and after the change, are equal command for
command. The flow, run from synthesis
to the final layout and views with the new files, gave the same netlist, placed and final
databases, DEF, parasitics, timing models, abstract and clock balance table, byte for byte.
The GDS differs only in the date records of its structures.

Timing of the placed design
---------------------------

The database is ``4_place.odb`` of run 14, ``make signoff`` from a clean checkout of 5ada14d,
which is the head's layout with every pin where release 1.0 has it and the bound on the
reset and toggle wires (see the run record Head at 850 MHz). An earlier timing of 281e37d's
placed database, before those changes, gave -86.4 ps at 1 GHz in the same paths.
``make grade-timing`` timed it at SS with the flow's slow libraries, scan enable held as in
sign-off, and the flow's placement estimates of the wires. The clocks are ideal, so every
figure below is a placement estimate without clock skew or routed wires.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 14 14

   * - Clock
     - Mode
     - Check
     - 850 MHz (ps)
     - 1 GHz (ps)
     - Change (ps)
   * - ``clk_core``
     - func
     - setup
     - +100.1
     - -76.4
     - -176.5
   * - ``clk_core``
     - func
     - hold
     - +31.0
     - +31.0
     - 0
   * - ``clk_fabric``
     - func
     - setup
     - +495.9
     - +495.9
     - 0
   * - ``clk_fabric``
     - func
     - hold
     - +52.9
     - +52.9
     - 0
   * - Crossings and reset bounds
     - func
     - setup
     - +326.7
     - +238.7
     - -88.0
   * - ``clk_core``
     - shift
     - setup
     - +5491.3
     - +5491.3
     - 0
   * - ``clk_core``
     - shift
     - hold
     - +31.0
     - +31.0
     - 0
   * - ``clk_fabric``
     - shift
     - setup
     - +5323.0
     - +5323.0
     - 0
   * - ``clk_fabric``
     - shift
     - hold
     - +52.9
     - +52.9
     - 0
   * - Crossings
     - shift
     - setup
     - +914.7
     - +738.7
     - -176.0

::

  grade: func_850 setup clk_core      100.1 ps  at u_sweep.u_active_table.relation_valid[4]$_DFF_P_/D
  grade: func_1g setup clk_core      -76.4 ps  at u_sweep.u_active_table.relation_valid[4]$_DFF_P_/D
  grade: func_1g setup TNS -9906.4 ps, 332 endpoints below zero
  grade: func_1g, 33 of 421 endpoint groups of clk_core below zero

In the functional mode the worst bounded path is now the core reset wire into the fabric
synchronizer, bounded to half a core period, so that row moves by 88 ps and not by 176. The
ten worst endpoint groups of ``clk_core`` at 1 GHz are listed below with their slack at
850 MHz. Cells, wires, the derate's share and setup are in ps, and the flavours count the
pins on the path:

::

  group                                         850   1 GHz   cells wires derate setup stages R/SL  x um
  u_active_table.relation_valid[*]            100.1   -76.4  1003.6   5.6   48.1  32.2     21 16/4  102-135
  u_active_table.relation_above[*]            100.9   -75.6  1003.4   5.6   48.0  31.6     21 18/0  102-135
  u_active_table.relation_need[*]             117.1   -59.4   976.6   5.6   46.8  42.2     20 18/0  104-135
  u_event_queue.g_entry[14].stored[*]         117.5   -59.0   974.6   7.4   46.8  42.0     21 29/10 132-150
  u_cross_compare.out_above                   117.6   -58.9   982.5   1.0   46.8  40.5     25 24/2  163-171
  u_merge_sorter.credit[2][*]                 117.8   -58.7   978.3   2.6   46.7  42.8     19 23/2   12-19
  u_event_queue.valid[*]                      118.3   -58.2   986.8   3.4   47.2  33.0     22 27/6  134-151
  u_event_queue.g_entry[15].stored[*]         118.9   -57.6   973.6   7.8   46.7  41.1     21 29/8  134-150
  u_cross_compare.edge_dy_1[*]                119.3   -57.2   985.3  13.4   47.6  23.4     26 3/38  107-153
  u_cross_compare.above_low_2[*]              122.9   -53.6   973.7   3.5   46.5  41.3     21 12/16 152-162

Where the 176.5 ps go
---------------------

With ideal clocks on the same placement the data arrive at the same time in both grades, so
the whole 176.5 ps come off every ``clk_core`` setup slack, and 176 ps off the crossings bounded
to one period. Hold, the fabric clock and scan shift do not move. Placement was repaired
against 1176.5 ps with the flow's setup margin of 60 ps and left +100.1 ps, so the worst group
falls 76.4 ps short of the new period. The groups below zero are the relation bits of the
active table, the event queue's sorted entries, the merge sorter's credits and the sweep's
cross-compare product stage, 19 to 26 stages deep. Their cells take 974 to 1,004 ps, nearly
the whole new period, against 1 to 13 ps of wire and about 47 ps of derate. A tighter
placement cannot recover 76 ps from such wires, so it has to come out of the cell delay
(about 8% of it), before the 60 ps that the flow keeps for the tree and the routed wires.
Most pins on these paths are RVT, so threshold swaps, which keep the footprint, are the first
means to try.

Placement repaired these paths only as far as the 850 MHz period asked. Synthesis with the
grade's constraints (``make synth`` with ``FLOW_SDC=constraints/func_1g.sdc``) estimates the
1000 ps clock met with 1 ps to spare, for 62,342 cells (438 more than at 850 MHz). This
record does not show whether placement repair against 1000 ps closes the gap.

Checks of the change
--------------------

``make flow-ci``, ``flow-ci-test``, ``views``, ``views-check`` and ``views-check-test`` passed
on the layout rebuilt with the new files, and each fault test planted the same fault as
before (the CI copy loses the two ``vtx_ready`` lines, the views' source fault stops at the
port budget helper). ``make eco-test`` failed: the planted miss of -44.0 ps ends at -0.2 ps,
and the test asks for no miss. The 850 MHz files of the head before the change, with the old
rule's edits, gave the same routed result on the same database, byte for byte, so the miss
belonged to the head's layout and not to the constraints. The post-route ECO stage now repairs
setup to a margin of 10 ps, and the test then ends the plant at +10.0 ps (run record Head at
850 MHz).

Commands
--------

CHECKOUT is the clean checkout of 281e37d with its built ``build`` folder, and RUN14 that of
run 14 (5ada14d). The grade's early run read the same DEF through a link in the build folder,
because it did not find the checkout's path.

::

  make grade-sdc FLOW_OUT=CHECKOUT/build/flow/run FLOW_PLATFORM=CHECKOUT/build/flow/platform
  make grade-sdc-test
  make grade-timing FLOW_OUT=RUN14/build/flow/run FLOW_PLATFORM=RUN14/build/flow/platform
  make finish FLOW_DIR=build/sdc/flow
  make views FLOW_DIR=build/sdc/flow
  make views-check FLOW_DIR=build/sdc/flow
  make -j 4 views-check-test FLOW_DIR=build/sdc/flow
  make flow-ci-test FLOW_DIR=build/sdc/flow
  make flow-ci FLOW_DIR=build/sdc/flow
  make eco-test FLOW_DIR=build/sdc/flow
  make synth FLOW_DIR=build/sdc/synth-1g FLOW_SDC=constraints/func_1g.sdc
  signoff run signoff/mcd.toml --early CHECKOUT/build/flow/run/3_global_place.def --out build/sdc/early_850 -j 4
  signoff run signoff/mcd_1g.toml --early build/sdc/placed/3_global_place.def --out build/sdc/early_1g -j 4
  signoff run signoff/mcd_1g.toml --only design --out build/sdc/design_1g -j 4

The comparison of the 850 MHz constraints at SS, TT and FF ran ``flow/handoff_sdc.tcl`` on
the checkout's final layout with the inlined files, against the checkout's own views.

Not run
-------

No clock tree, routing or extraction was run for 1 GHz, and no sign-off parasitics were read,
so the 1 GHz figures carry no clock skew, insertion delay or routed wires. Only the slow corner
was timed, and hold at SS with ideal clocks says little about hold at FF after the tree. The
grade's sign-off ran only ``--early`` and ``--only design``. The testbench at the grade's
period was not run here.
