# mcd flow settings of the compact outline

# Floorplan
# The core is fixed by FLOW_CORE_SIZE at the largest outline under the specification's cap on
# the die area; the starting utilization must then fall in the window of 63.0% to 64.0%
set utilization 0.64
set utilization_low 0.63
set aspect 1.2
set core_margin 2.16
set sram_halo 2.0
# The channel and the gap are narrowed so that the core grid's M5 straps, which the SRAM halos
# cut, fall near both ends of the rows in the gap and the sort buffer's channel, and within
# 7.4 um of every cell in the chain store's channel. At 20 um the rails carried cells up to
# 10.7 um to a strap there, and the static drop on VDD reached 2.06% (attempt A). Each SRAM
# origin stays on the 0.054 um site grid.
set sram_channel 18.38
set sram_row_gap 2.16
set cluster_gap 19.946
set tap_distance 25

# Routing
set signal_layers M2-M7
set clock_layers M5-M7

# Placement
# The cells take about 61% of the rows that the SRAMs and halos leave free after placement
# repair, against 48% on release 2.0's outline, so the target density is raised to stay above
# that and leave whitespace for repair. After repair on the global routes, 0.68 left 12 gcell
# edges one track over the reserve beside the core grid's via stacks, and 0.66 left two.
set place_density 0.66

# Scan
set scan_chains_core 7
set scan_chains_fabric 1

# Clock tree
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
set clock_insertion_limit 350

# Leave the trunk to the core centre out, because the tree builder then leaves the gated
# branches unbalanced and the emitter's flops were clocked 447 ps after the port
set clock_trunk_buffers 0

# Repair margins
# Setup is repaired to a margin, so that the routed block carries slack into an ECO and into
# the die-level analysis.
set setup_margin 60

# The post-route ECO repairs setup to a small margin on the extracted wires, because the new
# routes of the changed nets come out a little longer than the estimates that repair sees
set eco_setup_margin 10

# Scan shift gets a wider hold margin, because its 10 ns period leaves the room and the routed
# wires must not take the margin away
set hold_margin 5
set shift_hold_margin 15

# Global routing capacity kept back on each layer
set route_adjustments {M2 0.3 M3 0.2 M4 0.15 M5 0.15 M6 0.1 M7 0.1}

# Finish
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Targets that the own checks hold
set slvt_limit 32.0
