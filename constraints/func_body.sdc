# mcd functional mode, both speed grades

# Times in ps, loads in fF. Each grade's file sets core_period and then sources this file.

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Fabric clock
set fabric_period 2352.9
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 70 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# Hold test mode and scan enable off, because the functional mode never shifts. The layout
# flow sets scan_enable_free to leave scan enable open, so that repair covers its tree too.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate on the SRAM, because its single Liberty view is typical
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# Vertex stream
set_input_delay {*}$core_outside -max 530 [get_ports {vtx_valid vtx_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {vtx_valid vtx_data[*]}]
set_output_delay {*}$core_outside -max 530 [get_ports vtx_ready]
set_output_delay {*}$core_outside -min 0 [get_ports vtx_ready]

# Trapezoid stream
set_input_delay {*}$core_outside -max 470 [get_ports trap_ready]
set_input_delay {*}$core_outside -min 0 [get_ports trap_ready]
set_output_delay {*}$core_outside -max 470 [get_ports {trap_valid trap_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {trap_valid trap_data[*]}]

# AHB-Lite slave, reset and interrupt
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_input_delay {*}$fabric_outside -max 1180 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1180 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Half periods, exact
# The fabric budget is half the true 425 MHz period (1176.47 ps), because the clock above is
# rounded down to 2352.9 ps and half of that would fall 0.02 ps short.
set core_half [expr {$core_period / 2.0}]
set fabric_half [expr {1.0e6 / 425 / 2.0}]

# Scan and test pins at half the period of their chain's clock
set_input_delay {*}$core_outside -max $core_half [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -max $core_half [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$fabric_outside -max $fabric_half [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -max $fabric_half [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[7]}]

# One core period in whole ps, rounded down so that no bound exceeds it (1176 at 850 MHz)
set core_bound [expr {int($core_period)}]

# Core reset
# Bound the asynchronous core reset to one core period into its synchronizer and leave out hold,
# because it may be asserted at any time and the two synchronizer stages take up its timing.
# The zero input delay only gives the bound a start point.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_max_delay $core_bound -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# Clock crossings
# Bound every path between the two asynchronous clocks to one core period and leave out hold,
# because each crossing goes through a synchronizer or a handshake that holds its data stable.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# Core reset and copy toggle lanes
# Bound the wires of core_reset and of the copy toggle into the fabric synchronizer to half a
# core period each, because the toggle changes one core cycle after the reset and the fabric
# side must see the reset no later than the toggle, so the two wires must differ by less than
# one core period. The bound of the crossings alone would let them differ by a whole period.
# Round the half period down, which tightens the bound (588 ps at 850 MHz).
set lane_bound [expr {int($core_period / 2)}]
set_max_delay $lane_bound -ignore_clock_latency -from [get_cells {u_reset_sync.core_reset* u_cdc.snapshot_toggle*}] -to [get_cells u_cdc.u_sync_fabric.stage*]
