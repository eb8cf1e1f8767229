run,date,rtl,stage,cells,area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
01,2026-12-22,0827f63 with unit edits in progress,synthesis,69515,15566,,3,,,,,MERGE_WAYS 8; estimate of synthesis; area of cells and SRAMs
01,2026-12-22,0827f63 with unit edits in progress,global placement,75424,,,-7.0,-19.1,,,,ideal clocks; slow corner; before repair
01,2026-12-22,0827f63 with unit edits in progress,placement,75470,,55.6,70.0,0.0,,,,ideal clocks; slow corner; after repair; SLVT 4.8%
01t,2026-12-22,0827f63 with unit edits in progress,synthesis,61369,14377,,4,,,,,trial with MERGE_WAYS 4
02,2026-12-22,e654dcd,synthesis,61738,14445,,2,,,,,MERGE_WAYS 4; estimate of synthesis; area of cells and SRAMs
02,2026-12-22,e654dcd,global placement,67375,,,-72.4,-1287.0,,,,ideal clocks; slow corner; before repair
02,2026-12-22,e654dcd,placement,67367,,55.4,36.0,0.0,,,,ideal clocks; slow corner; after repair; SLVT 5.4%
03,2026-12-22,e654dcd,clock tree,70571,,,23.2,0.0,7.4,,,stock tree from the port; placement estimates; slow and fast corners
03t,2026-12-22,e654dcd,clock tree,75112,,,1.9,0.0,4.6,,,trial trunk of two buffers to the core centre; latest clock pin 447.5 ps; left out
03,2026-12-22,e654dcd,global route,71827,,,34.1,0.0,8.6,0,,1 gcell edge over its adjusted capacity by 1 track with free tracks
03,2026-12-22,e654dcd,final,71827,,57.1,61.8,0.0,-5.2,0,0,sign-off; slow corner setup; hold -5.2 ps in shift at FF; clock pin slew 120 ps; latest clock pin 339 ps
04,2026-12-23,e654dcd,clock tree,69736,,,23.3,0.0,7.6,,,each SRAM clocked from its own copy of the nearest leaf buffer; placement estimates
04,2026-12-23,e654dcd,global route,71779,,,14.9,0.0,13.2,0,,3 gcell edges over their adjusted capacity by 1 track each with free tracks
04,2026-12-23,e654dcd,final,71779,,56.9,28.8,0.0,6.8,0,0,SIGNOFF PASS; hold in shift at FF; clock pin slew 33 ps; latest clock pin 276 ps; SLVT 4.1%; IR drop 1.55%
05,2026-12-23,e654dcd,final,71779,,56.9,28.8,0.0,6.8,0,0,SIGNOFF PASS from a clean checkout of 396745a with make signoff; same figures as run 04
06,2026-12-23,31e7aab,final,71779,,56.9,28.8,0.0,6.8,0,0,SIGNOFF PASS from a clean checkout of e205510 with make signoff; same figures as run 05
06r,2026-12-23,31e7aab,release,71779,,56.9,28.8,0.0,6.8,0,0,make release at e205510: SIGNOFF PASS with the release bars; views written with checksums
07,2026-12-23,e654dcd,global route,71827,,,34.1,0.0,8.6,0,,run 03 rebuilt from the flow of eb59601 to compare paths; same figure as run 03
07,2026-12-23,e654dcd,final,71827,,,51.3,0.0,7.5,0,0,run 03 rebuilt; flow extraction; slow corner setup
07m,2026-12-23,e654dcd,global route,71087,,,90.0,0.0,11.9,0,,setup repaired to a margin of 60 ps at placement; tree and global route; placement +88.5 ps
07m,2026-12-23,e654dcd,final,71087,,56.9,114.2,0.0,11.3,0,,margin 60 ps; sign-off slack; electrical and clocks only
07n,2026-12-23,e654dcd,global route,71648,,,103.5,0.0,12.9,0,,trial with a margin of 100 ps; SLVT 6.7%; left out
08,2026-12-23,31e7aab,final,71087,,56.9,114.2,0.0,11.3,0,0,SIGNOFF PASS at 24c2812 with the ECO stage (nothing to repair) and --record; latest clock pin 255 ps; SLVT 5.8%; IR drop 1.55%
09,2026-12-23,31e7aab,final,71087,,56.9,114.2,0.0,11.3,0,0,SIGNOFF PASS from a clean checkout of d6b9f3f with make signoff; same figures as run 08
10,2026-12-23,31e7aab,final,71087,,56.9,114.2,0.0,11.3,0,0,SIGNOFF PASS from a clean checkout of 12fb5d7 with make signoff; same layout as runs 08 and 09
10r,2026-12-23,31e7aab,release,71087,,56.9,114.2,0.0,11.3,0,0,release 1.0: make release at 12fb5d7 after run 10; SIGNOFF PASS with the release bars; folder mcd-1.0-12fb5d73b5ee with 17 files and checksums
11,2026-12-23,31e7aab,final,71087,,56.9,114.2,0.0,11.3,0,0,SIGNOFF PASS from a clean checkout of 12fb5d7 on the replaced build machine with make signoff; same figures as run 10
11r,2026-12-23,31e7aab,release,71087,,56.9,114.2,0.0,11.3,0,0,release 1.0 rebuilt with make release after run 11; SIGNOFF PASS with the release bars; every view but the GDS and the sign-off report equal to run 10r's
11d,2026-12-23,31e7aab,drc draws,71087,,,,,,,0,make drc-draws on the layout of run 11: ten more DRC draws (--seed 2 to 11) passed; 218 of 320 windows drawn with the sign-off run's; 14 standard-cell windows inside the die never drawn
12,2026-12-23,31e7aab,final,71087,,56.9,114.2,0.0,11.3,0,0,SIGNOFF PASS from a clean checkout of f2d0fef with make signoff; 7_eco.odb and final DEF and netlist equal to run 11's byte for byte
13a,2026-12-23,e654dcd with the ECO 1 patch,ECO scan shift,,,,,,,,,make signoff-eco1 from a clean checkout of 24c003c stopped at the ECO's scan shift for want of the cell models
13,2026-12-23,e654dcd with the ECO 1 patch,final,71184,,,114.2,0.0,11.3,0,0,SIGNOFF PASS of mcd_eco1 from a clean checkout of 7349361 with make signoff-eco1 and --record; 106 cells added; 9 removed; 0 moved; 232 nets rerouted; fabric setup +474.5 ps
13r,2026-12-23,e654dcd with the ECO 1 patch,release,71184,,,114.2,0.0,11.3,0,0,release 1.1: make release-eco1 at 2542473 after run 13 with the same layout; SIGNOFF PASS with the release bars; folder mcd-1.1-2542473b78bd with 17 files and checksums
14a,2026-12-23,281e37d,final,71794,,57.1,87.1,0.0,9.7,,0,SIGNOFF FAIL from a clean checkout of 281e37d with make signoff and FLOW_THREADS=8: the idle flag's crossing unlisted and the recorded figures release 1.0's; pins moved against release 1.0's abstract; make eco-test left its plant at -0.2 ps
14b,2026-12-23,281e37d,final,71596,,57.0,87.4,0.0,6.9,0,0,SIGNOFF PASS from a clean checkout of 99f3c31 with make signoff and --record; 3 gcell edges over their adjusted capacity with free tracks at global route; pins from release 1.0's table and the abstract equal to release 1.0's; wire bound on the reset and toggle lanes; ECO stage resized one cell for slew
15,2026-12-23,281e37d,placement,67603,,,-76.4,-9906.4,31.0,,,1 GHz starting point: make grade-timing on the placed database of run 14 with the 1 GHz constraints; ideal clocks; placement estimates; +100.1 ps at 850 MHz
14,2026-12-23,281e37d,final,71596,,57.0,87.4,0.0,6.9,0,0,SIGNOFF PASS from a clean checkout of 5ada14d with make signoff and --record; the same layout as run 14b; abstract equal to release 1.0's
15,2026-12-24,281e37d,placement,67603,,,-76.4,-9906.4,31.0,,,run 15 repeated on a placement rebuilt at FLOW_THREADS=8 with make grade-timing GRADE_GROUPS=40: same figures; 33 failing groups listed
16,2026-12-24,281e37d,placement,68766,,53.5,83.0,0.0,,,,first layout built against 1.000 ns (func_1g and shift_1g); ideal clocks; slow corner; SLVT 8.0%
16,2026-12-24,281e37d,global route,72862,,,10.7,0.0,12.8,0,,4 gcell edges over their adjusted capacity with free tracks; worst the flow's scan enable bound into the fabric flops; core paths +58.1 ps
16,2026-12-24,281e37d,final,72861,,53.5,71.1,0.0,8.6,,,1 GHz sign-off --only slack electrical clocks power ir: all passed; 0 router violations; DRC and LVS not run; hold in shift at FF; power 64.2 mW; IR drop 1.82%; insertion 281.5 ps; SLVT 9.6%
17,2026-12-24,281e37d,final,72861,,53.5,71.1,0.0,8.6,0,0,SIGNOFF FAIL of mcd_1g from a clean checkout of f9f6418 with make signoff and --record: 26 passed; gatesim cut two gate-level runs of the idle test off at the 20 minute time-out under load; layout of run 16 again; abstract equal to release 1.0's; power 64.2 mW; IR drop 1.82%
17,2026-12-24,281e37d,final,72861,,53.5,247.6,0.0,8.6,0,0,SIGNOFF FAIL of mcd (850 MHz) on the same layout in the same make signoff: 26 passed; gatesim cut one run of the idle test off at the time-out; power 54.8 mW; IR drop 1.55%
17r,2026-12-24,281e37d,release,72861,,53.5,71.1,0.0,8.6,0,0,release 2.0: make release at 97211f1 in the checkout of run 17; SIGNOFF PASS with the release bars for mcd_1g (28 checks) and mcd (28 checks); folder mcd-2.0-97211f167439 with 24 files and checksums; mcd.lef equal to release 1.0's
18a,2026-12-24,281e37d,final,71807,16476,63.3,64.4,0.0,11.8,0,0,compact attempt A: channel and gap 20 um; density 0.68; flow figures at SS; signoff --only power ir grid placement: ir FAILED 2.06% VDD at the east end of the chain store's channel; VSS 1.82%; insertion 259.5 ps; SLVT 9.1%
18b,2026-12-24,281e37d,final,73180,,63.3,32.3,0.0,10.3,12,0,compact attempt B: channel 18.38 um; gap 19.946 um; density 0.68; 12 gcell edges one track over the reserve after repair; signoff --only power ir: VDD 1.83%; VSS 1.63%
18c,2026-12-24,281e37d,final,72579,16535,63.3,57.2,0.0,12.7,2,0,compact attempt C: channel 18.38 um; gap 19.946 um; density 0.66; 2 gcell edges one track over the reserve; flow figures at SS; ECO stage found nothing to repair
19,2026-12-24,281e37d,final,72579,16535,63.3,79.0,0.0,12.5,2,0,SIGNOFF FAIL of mcd_compact: make signoff-compact from a clean checkout of cb83622 with --record; 26 passed; sdc failed on scan_in[7] budget 1.176 ns against 1.17645; layout of attempt C again; IR 1.70% VDD 1.42% VSS; insertion 269.1 ps; SLVT 9.8%; power 63.8 mW
19s,2026-12-24,281e37d,final,72579,16535,63.3,79.0,0.0,12.5,2,0,signoff --only sdc with constraints/func_1g_compact.sdc on the layout of run 19: sdc 23 of 23 passed
19r,2026-12-24,281e37d,release,72579,16535,63.3,79.0,0.0,12.5,2,0,release 3.0: make release-compact from a clean checkout of a9b25d1; same DEF as run 19; SIGNOFF PASS with the release bars for mcd_compact (29 checks); folder mcd-3.0-a9b25d1d31ac with 17 files and checksums
20,2026-12-24,fd2a584,final,72862,,53.5,71.1,0.0,8.6,0,0,make release from a clean checkout of 3fdcc50 stopped before sign-off: the command refuses --record beside --release; layout checks all passed; final DEF and netlist equal to release 2.0's byte for byte
20r,2026-12-25,fd2a584,release,72862,,53.5,71.1,0.0,8.6,0,0,release 2.1: make release at fe0c159 in the checkout of run 20; SIGNOFF PASS with the release bars for mcd_1g (29 checks) and mcd (29 checks); sdc 23 of 23 at both grades with the exact budgets; folder mcd-2.1-fe0c1597c598 with 24 files and checksums
20d,2026-12-25,fd2a584,drc draws,72862,,,,,,,0,DRC draws --seed 10 to 14 on the layout of run 20r (equal to release 2.0's) all passed; 14 distinct draws with release 2.0's; 230 of 320 windows; 14 standard-cell windows inside the die and 18 on its edge never drawn
21,2026-12-25,fd2a584,final,72643,,63.3,54.7,0.0,9.3,,0,compact layout with 533 spare cells from a clean checkout of 02e75c8: layout checks and the spare check with its test passed; make compact-eco-test passed; signoff --only with --record: ir FAILED 2.04% VDD at a BUFx16f tree buffer 7 um of rail from the chain store channel's strap; VSS 1.62%; insertion 265.4 ps; SLVT 9.1%; power 64.0 mW
21f,2026-12-25,fd2a584,final,72741,,63.3,40.5,0.0,12.3,,,compact layout with spares and every tree buffer within 3 um of a VDD strap (f59db36) in a working folder: signoff --only ir slack clocks electrical placement routing all passed; IR 1.60% VDD 1.42% VSS; insertion 266.6 ps; SLVT 9.8%; spare check passed; not fully signed off
21s,2026-12-25,fd2a584,final,72643,,63.3,54.7,0.0,9.3,,0,SIGNOFF FAIL of mcd_compact: make signoff-compact (--record) on the layout of run 21 in its checkout moved to 7d4e4b1 (layout inputs unchanged); 27 passed; ir failed 2.04% VDD; gatesim passed with the wrap test; DRC draw passed; coverage 99.8% and 99.1%; mutants 29 of 30 and 18 of 20
22a,2026-12-25,281e37d,final,72579,,63.3,,,,,,release 3.0's compact layout rebuilt from a clean checkout of a9b25d1 for the analysis of the setup slack; flow extraction WNS 64.8 ps against 38.2 (run 21) and 23.5 (run 21f); no sign-off
22,2026-12-25,fd2a584,final,72741,,63.3,40.5,0.0,12.3,,0,SIGNOFF PASS of mcd_compact: make signoff-compact (--record) from a clean checkout of 1e2bdaa; DEF equal to run 21f's; 28 passed; IR 1.60% VDD 1.42% VSS; insertion 266.6 ps; SLVT 9.8%; power 64.0 mW; coverage 99.8% and 99.1%; mutants 29 of 30 and 18 of 20
22r,2026-12-25,fd2a584,release,72741,,63.3,40.5,0.0,12.3,,0,release 3.1: make release-compact from a clean checkout of 45bb6aa with an empty build folder; DEF equal to run 22's; SIGNOFF PASS with the release bars for mcd_compact (29 checks; record 17 of 17); pool 62.2 um2 0.58%; folder mcd-3.1-45bb6aa72bf2 with 17 files and checksums
22e,2026-12-25,fd2a584,mutant proof,,,,,,,,,equivalence tool's proof of mutant 106 at the top (make mutant-proofs MUTANT_TOP=mcd MUTANT_PROOFS=chain_store_106): no answer after 762 s; read_pending has no partner in the mutant
20d2,2026-12-25,fd2a584,drc draws,72862,,,,,,,0,DRC draws --seed 15 to 20 on release 2.1's layout all passed; 20 distinct draws with release 2.0's; 239 of 320 windows; 11 standard-cell windows inside the die and 16 on its edge never drawn
22d,2026-12-25,fd2a584,drc draws,72741,,,,,,,0,DRC draws on release 3.1's layout: the sign-off's own and --seed 2 to 13 21 to 26 and 31 to 34 all passed; 23 distinct draws; 239 of 288 windows; 2 standard-cell windows inside the die and 3 on its edge never drawn
23a,2026-12-25,da64e85,layout checks,72936,,63.3,,,,,,repaired RTL (FLUSH marks and PENDING in a core reset): make signoff-compact from a clean checkout of da64e85; layout and checks passed up to the scan shift; stopped on chain length 1581 missing from the specification's scan table; no sign-off
23,2026-12-25,da64e85,final,72936,,63.3,76.8,0.0,11.5,,0,SIGNOFF PASS of mcd_compact: make signoff-compact (--record) from a clean checkout of 757d062 with an empty build folder; 28 passed; IR 1.50% VDD 1.42% VSS; insertion 253.6 ps; SLVT 9.2%; power 63.8 mW; coverage 99.8% and 99.3%; mutants 29 of 30 and 19 of 20; not released
