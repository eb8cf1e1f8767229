# mcd flow settings of the compact outline

# Take release 2.0's settings, then change the floorplan and placement. The path counts from
# the project's root, as the scripts run there, so that a copy of this file elsewhere still
# reads them.
source flow/settings.tcl

# Floorplan
# The core is fixed by FLOW_CORE_SIZE at the largest outline under the specification's cap on
# the die area, so the starting utilization must fall in the window of 63.0% to 64.0%
set utilization 0.64
set utilization_low 0.63

# The channel and the gap are narrowed so that the core grid's M5 straps, which the SRAM halos
# cut, fall near both ends of the rows in the gap and the sort buffer's channel, and within
# 7.4 um of every cell in the chain store's channel. At 20 um the rails carried cells up to
# 10.7 um to a strap there, and the static drop on VDD reached 2.06% (attempt A). Each SRAM
# origin stays on the 0.054 um site grid.
set sram_channel 18.38
set cluster_gap 19.946

# Placement
# The cells take about 61% of the rows that the SRAMs and halos leave free after placement
# repair, against 48% on release 2.0's outline, so the target density is raised to stay above
# that and leave whitespace for repair. After repair on the global routes, 0.68 left 12 gcell
# edges one track over the reserve beside the core grid's via stacks, and 0.66 left two.
set place_density 0.66

# Spare cells
# Groups of unused cells in the base layers, for a later fix in metal alone. Each line of the
# mix gives a class, a master and the count in each group. The minimum totals are twice what
# ECO 1 took of each class, with an inverter counted for each AND2 or OR2 and two AND-OR
# cells for each wider gate. The kit has no 2:1 mux, so an AO22 with a group inverter on its
# select serves. The flop has the flavour of the design's flops, so that its clock-to-output
# and hold match the flops a fix connects it to.
set spare_mix {
    inverter INVx2_ASAP7_75t_L 3
    nand_nor NAND2x1_ASAP7_75t_L 1
    nand_nor NOR2x1_ASAP7_75t_L 1
    and_or AO21x1_ASAP7_75t_L 1
    and_or AO32x1_ASAP7_75t_L 1
    and_or OA21x2_ASAP7_75t_L 1
    and_or OA33x2_ASAP7_75t_L 1
    xor XOR2x1_ASAP7_75t_L 1
    mux AO22x1_ASAP7_75t_L 1
    flop SDFHx1_ASAP7_75t_R 1
}
set spare_minimum {inverter 108 nand_nor 32 and_or 130 xor 0 mux 0 flop 14}
set spare_pitch 24.0
set spare_radius 20.0
set spare_tie TIELOx1_ASAP7_75t_L

# Clock tree
# Each buffer of the tree is brought within 3 um of rail from a VDD strap, because a 16x tree
# buffer 7 um from the chain store channel's one strap drew the drop there to 2.04% on the
# first layout with spares, where 3 um leaves about 0.35% for a buffer's own current.
set clock_strap_reach 3.0
