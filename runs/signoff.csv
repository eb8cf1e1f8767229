name,figure,value
mcd,bench_cycles_per_event,3.438
mcd,bench_event_to_trap_cycles,5
mcd,cell_area_um2,10821.2
mcd,core_area_um2,28889.4
mcd,die_area_um2,30382.4
mcd,excepted_endpoints,1192
mcd,exceptions,15
mcd,hold_slack_ns,0.008563
mcd,max_delays_ns,1.764
mcd,period_ns,1.1765
mcd,power_mw,54.8135
mcd,setup_slack_ns,0.247605
mcd,synth_cells,62307
mcd,timed_endpoints,47755
mcd,wire_length_um,579230
mcd_1g,bench_cycles_per_event,3.438
mcd_1g,bench_event_to_trap_cycles,5
mcd_1g,cell_area_um2,10821.2
mcd_1g,core_area_um2,28889.4
mcd_1g,die_area_um2,30382.4
mcd_1g,excepted_endpoints,1192
mcd_1g,exceptions,15
mcd_1g,hold_slack_ns,0.008563
mcd_1g,max_delays_ns,1.5
mcd_1g,period_ns,1
mcd_1g,power_mw,64.2206
mcd_1g,setup_slack_ns,0.071105
mcd_1g,synth_cells,62307
mcd_1g,timed_endpoints,47755
mcd_1g,wire_length_um,579230
mcd_compact,bench_cycles_per_event,3.438
mcd_compact,bench_event_to_trap_cycles,5
mcd_compact,cell_area_um2,10819.1
mcd_compact,core_area_um2,24429.1
mcd_compact,die_area_um2,25800.8
mcd_compact,excepted_endpoints,1192
mcd_compact,exceptions,15
mcd_compact,hold_slack_ns,0.011535
mcd_compact,max_delays_ns,1.5
mcd_compact,period_ns,1
mcd_compact,power_mw,63.8347
mcd_compact,setup_slack_ns,0.076832
mcd_compact,synth_cells,62275
mcd_compact,timed_endpoints,47783
mcd_compact,wire_length_um,562359
mcd_eco1,bench_cycles_per_event,3.438
mcd_eco1,bench_event_to_trap_cycles,5
mcd_eco1,cell_area_um2,10693.5
mcd_eco1,core_area_um2,28889.4
mcd_eco1,die_area_um2,30382.4
mcd_eco1,excepted_endpoints,1190
mcd_eco1,exceptions,14
mcd_eco1,hold_slack_ns,0.01125
mcd_eco1,max_delays_ns,1.176
mcd_eco1,period_ns,1.1765
mcd_eco1,power_mw,54.4999
mcd_eco1,setup_slack_ns,0.114204
mcd_eco1,synth_cells,61896
mcd_eco1,timed_endpoints,47755
mcd_eco1,wire_length_um,568569
