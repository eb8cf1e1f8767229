run,date,rtl,stage,cells,area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
01,2026-12-22,0827f63 with unit edits in progress,synthesis,69515,15566,,3,,,,,MERGE_WAYS 8; estimate of synthesis; area of cells and SRAMs
01,2026-12-22,0827f63 with unit edits in progress,global placement,75424,,,-7.0,-19.1,,,,ideal clocks; slow corner; before repair
01,2026-12-22,0827f63 with unit edits in progress,placement,75470,,55.6,70.0,0.0,,,,ideal clocks; slow corner; after repair; SLVT 4.8%
01t,2026-12-22,0827f63 with unit edits in progress,synthesis,61369,14377,,4,,,,,trial with MERGE_WAYS 4
02,2026-12-22,e654dcd,synthesis,61738,14445,,2,,,,,MERGE_WAYS 4; estimate of synthesis; area of cells and SRAMs
02,2026-12-22,e654dcd,global placement,67375,,,-72.4,-1287.0,,,,ideal clocks; slow corner; before repair
02,2026-12-22,e654dcd,placement,67367,,55.4,36.0,0.0,,,,ideal clocks; slow corner; after repair; SLVT 5.4%
