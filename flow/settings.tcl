# mcd flow settings

# Floorplan
set utilization 0.54
set aspect 1.2
set core_margin 2.16
set sram_halo 2.0
set sram_channel 20.0
set cluster_gap 20.0
set tap_distance 25

# Pins
set pin_layers_horizontal M4
set pin_layers_vertical M5

# Routing
set signal_layers M2-M7
set clock_layers M5-M7

# Placement
set place_density 0.62

# Scan
set scan_chains_core 7
set scan_chains_fabric 1
