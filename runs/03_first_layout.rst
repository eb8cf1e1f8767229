First layout to GDS and first full sign-off
===========================================

The RTL of commit e654dcd (``MERGE_WAYS`` at 4) went through the whole flow for the first
time: clock tree, repair at the slow and fast corners, global and detailed routing, fill and
the GDS. The tree was the stock builder's from the port, with the SRAM clock pins hung
straight on the nearest ungated leaf nets.

Routing
-------

The first detailed route ended with eight violations, all on M4 at y = 44.16 um, where the
lower SRAM of each cluster's column met the one above it:

::

  violation type: Short
    srcs: net:_011927_ inst:u_sort_buffer.g_side\[1\].g_bank\[1\].u_sram.u_macro
    bbox = (38.8800, 44.2080) - (38.9530, 44.2320) on Layer M4

The top pin of each lower SRAM could not be reached without crossing into the SRAM above.
The rows were moved 2.16 um apart. A gap of 1.08 um was tried first and put the upper SRAMs'
pins off the M4 tracks (``DRT-0073``, 530 pins without an access point), so the gap is a
whole number of rows and of M4 tracks. The route was then clean. Global routing ended with
one gcell edge over its adjusted capacity by one track, with free tracks left on it.

The clock nets above the leaves were given a rule of double width and spacing. The router
drew 11,420 um of it at the least width without the rule's spacing (``DRT-9973``), because
the width tables of M5 to M7 allow no width between 24 and 120 nm. The rule now doubles the
spacing only, and 30 um of it is tapered.

Sign-off
--------

The sign-off command ran in full on this layout in 24 minutes. It failed five checks:

::

  FAIL  structure    fail constant_output: 39 constant outputs not listed under [[allow]] ...
                     fail unread_input: 43 unread inputs not listed under [[allow]] ...
  FAIL  electrical   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...
  FAIL  slack        fail hold/shift/FF: -0.005238 ns (at least 0), rst_core_n to u_reset_sync.request$_DFF_P_/D
  FAIL  clocks       fail slew/func/TT: 120.44 ps (at most 60), u_ingest.head_write_data[0]$_DFFE_PP_/CLK; 81 of 11478 pins over
  ERROR record       error run: runs/signoff.csv has no row for mcd

Every other check passed, among them routing, drc, lvs, antenna (no rules), ir (1.72%),
power (55.0 mW) and the functional setup and hold at every corner.

Each failure had its own cause:

- The constant outputs are bits 255:217 of the trapezoid beat and the unread inputs are the
  reserved vertex bits 127:93, ``ahb_haddr[1:0]``, ``ahb_htrans[0]`` and
  ``ahb_hwdata[15:11]``. The interface specification makes each of them so, and they are
  now listed under ``[[allow]]`` with that reason.
- ``buffer_ports`` passes by the scan outputs, because test mode holds their AND gates
  constant in the functional mode. The placement stage now buffers them itself.
- The functional constraints have no hold check on ``rst_core_n``, so repair never saw the
  shift-mode path into the reset synchronizer. Hold is now repaired a second time under
  the shift constraints.
- Each SRAM clock pin adds 25 fF and up to 37 um of wire to the leaf net that it hangs on.
  Two leaf nets of the sort buffer then reached 120 ps of slew at the typical corner. Each
  SRAM is now clocked from its own copy of the nearest leaf buffer, placed beside its pin
  and fed from the net above the leaf.
- The record of figures did not exist yet. It is written by the next run.

Trunk
-----

A trunk of two ``BUFx16f`` buffers from the port to the core centre was tried on the same
placement. The tree builder had to be given the trunk's last net and all 75 gated nets, and
it did not balance the gated branches against the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After the tree (placement estimates)
     - Trunk
     - Tree from the port
   * - Latest clock pin, slow corner
     - 447.5 ps
     - 340.9 ps
   * - Worst hold before repair
     - -145.8 ps
     - -24.2 ps
   * - Worst setup after repair
     - +1.9 ps
     - +22.0 ps
   * - Cells after repair
     - 75,112
     - 70,502

The trunk broke the 350 ps limit on the emitter's gated flops and cost 4,600 more cells, so
the tree is built from the port.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First layout
     - With the fixes (run 04)
   * - Setup, functional, slow corner
     - +61.8 ps
     - +28.8 ps
   * - Hold, shift, fast corner
     - -5.2 ps
     - +6.8 ps
   * - Clock pin slew, typical corner
     - 120.4 ps
     - 33.3 ps
   * - Latest core clock pin, slow corner
     - 339.4 ps
     - 276.2 ps
   * - Port register spread about the mean, slow corner
     - -4.1 / +7.4 ps
     - -5.0 / +10.5 ps
   * - Router violations
     - 0
     - 0
   * - Placed cells
     - 71,827
     - 71,778
   * - Utilization
     - 57.1%
     - 56.9%

The hand-off views were written on the layout of run 04. The SRAM timing rests on its
typical-only Liberty view and its power on the 3 mW that the specification assumes, so the
slack of SRAM paths, the power and the IR drop are estimates.
