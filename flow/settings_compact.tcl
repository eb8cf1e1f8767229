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
