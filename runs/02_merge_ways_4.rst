Placement with four merge ways
==============================

``MERGE_WAYS`` was set to 4, the value nearest the planned 50,000 cells (see the first run),
and the RTL of commit e654dcd went through the same flow: synthesis, floorplan, scan swap,
global placement with the chains, repair and detailed placement, at the slow corner with
ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 8 ways (run 01)
     - 4 ways
     - Change
   * - Cells after synthesis
     - 69,515
     - 61,738
     - -11%
   * - Registers
     - 13,049
     - 11,478
     - -12%
   * - Core (um)
     - 194.40 x 159.84
     - 185.76 x 155.52
     - -7% area
   * - Utilization after placement
     - 55.6%
     - 55.4%
     -
   * - WNS after global placement (ps)
     - -7.0
     - -72.4
     -
   * - WNS after placement (ps)
     - +70.0
     - +36.0
     -
   * - SLVT cells after placement
     - 4.8%
     - 5.4%
     -

The cell count is still 23% over the plan. The smaller die shortened the wires but not the
worst logic, which is in the sweep:

::

  u_sweep.u_active_table.relation_need[6]/D      slack  35.99
  u_sweep.u_active_table.relation_valid[20]/D    slack  36.88
  u_sweep.u_cross_compare.point_dx_1[16]/D       slack  38.84
  u_sweep.u_cross_compare.above_middle_2[27]/D   slack  40.81

The worst path starts at ``u_sweep.phase[1]``, fans out to 50 loads through an inverter,
and passes about 25 cells of and-or logic before the relation bits of the active table
(1,076 ps of 1,112 ps). Synthesis names a second path to watch: from the chain store's read
register (``u_chain_store.store_read_data``) to the enable of an event-queue clock gate,
which loses the clock tree's insertion delay once the tree is built.

The synthesized netlist and the netlist after global placement, with scan held off, were
both proved equal to the RTL, in 18 s each. The floorplan check and the constraint, SRAM and
supply checks passed. Hold, the clock tree and routing were not run.
