run,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
base,28def94,detailed placement,-106.4,-5868.6,-14.4,not run,not run,8987.7,55900,first complete RTL; synthesized cells; S5 misses
depth20,c8ff788,synthesis,,,,,,7340.6,47117,R2T_DEPTH 20
depth24,c8ff788,synthesis,,,,,,7690.3,49128,R2T_DEPTH 24
depth28,c8ff788,synthesis,,,,,,8023.9,50913,R2T_DEPTH 28
place_s5,3fb0748,detailed placement,12.6,0.0,-14.0,not run,not run,10086.6,57419,S5 selects registered; cells include 7883 taps
cts_trial,28def94,clock tree (scratch),,,,not run,not run,,,insertion 541 ps and skew 110 ps at SS
place_base1,uncommitted,detailed placement,-5.7,-38.0,-14.7,GPL 1.04% of tiles,not run,10564.2,58881,first placement; scan_en held at 0 and left unbuffered (17183 loads)
regions,uncommitted,global placement,,,,GPL 4.29% of tiles,not run,,,port flops in inclusive edge regions; detailed placement failed (DPL-0036)
same_rtl,uncommitted,detailed placement,-120.8,-6501.6,-14.9,GPL 1.07% of tiles,not run,10489.6,57672,reference for portflops; 737 port flops beyond 25 um; cells without taps
portflops,uncommitted,detailed placement,-116.3,-14004.2,-14.5,GPL 1.07% of tiles,not run,10833.8,60198,port flops moved to their pins; 176 scan_en endpoints fail at the func period
depth16,uncommitted,synthesis,,,,,,7020.8,45410,R2T_DEPTH 16
ci_first,uncommitted,global placement and CI checks,,,,,,,,CI failed: event queue macro between M9 VDD straps (PSM-0069)
ci,uncommitted,global placement and CI checks,,,,,,,,CI passed in 10 min 20 s from a clean checkout
place_eq_grid,cb80142,detailed placement,26.1,0.0,-14.0,GPL 1.26% of tiles (global route stopped unfinished),not run,10080.8,57400,event queue on the M9 pitch; check_power_grid passes on the placed database; cells without taps
full1a,uncommitted,detailed placement,-82.9,-100.9,-14.8,26542 horizontal after 2 global route iterations,not run,10407.5,59011,narrow supply stacks and soft blockages in the context channels; HB cells allowed in synthesis
full1b,uncommitted,detailed placement,-1178.5,-2125170.0,-14.8,not run,not run,10602.1,58196,every global placement buffer removed after the port flops moved; scan_en buffered as a chain
full1c,uncommitted,detailed placement,-83.1,-96.8,-14.8,18036 horizontal after 2 global route iterations,not run,10035.8,57092,only port-net buffers removed
full1,2d25afb,clock tree (global route stopped in repair),3.8,,3.5,0 (661 after 2 iterations),not run,,,slack after the tree's repair; rows cut in the context channels; port flops fixed before placement; clock 384 ps and 112 ps at SS (estimate)
full2,32e5bc5,GDS and full sign-off,-23.8,-41.8,-2.8,0,72 markers in 3 rules (114 of 570 windows),10997.2,64673,sign-off figures in all modes; clock 390.5 ps and 98.7 ps at SS extracted; SIGNOFF FAIL
close1,602d5cb,GDS and full sign-off,6.9,0.0,2.1,0,12 markers in 2 rules (114 of 570 windows),11288.9,67416,bench drives nothing at time 0; state encoding kept; repair margins; clock 353.0 ps and 76.0 ps at SS extracted; SIGNOFF FAIL
clean2,602d5cb,GDS and full sign-off from a clean clone,6.9,0.0,2.1,0,12 markers in 2 rules (114 of 570 windows),11288.9,67416,make signoff in a fresh clone; figures equal close1; SIGNOFF FAIL
close2,ce7a4ac+uncommitted,global route,26.2,,10.0,0,not run,10965.5,,1.6:1 die; rx_ pins above the banks; scan order by leaf; 3509 hold buffers; clock 365.0 ps and 75.7 ps at SS at the tree (estimate)
close3,15d38d6,detailed route (not finished when recorded),-1.2,,10.0,0,not run,11271.6,,gate copies of 16 flops in 20 um; double-width trunk; 4002 hold buffers; clock 345.4 ps and 67.5 ps at SS at the tree (estimate)
rtlkeep,3d81f0d,synthesis and RTL comparison,,,,,,,52356,every flop cell kept; rtl registers and macro inputs pass on the synthesized netlist
close3_signoff,15d38d6,GDS and partial sign-off,-19.6,-34.2,-1.1,0,34 judged markers; 18 router violations,11271.6,65080,command_ready to FIFO entry gate; 16 slew pins at SS; equiv and 8 gate-level runs failed; clock 398.4 ps and 87.6 ps at SS extracted; SIGNOFF FAIL
rel1,d441c98,GDS and full sign-off from a clean clone,18.1,0.0,0.2,0,0 markers (114 of 570 windows),11268.4,66275,FIFO entry gates on the write index; bank-row cells moved north; hold margin 14 ps; SIGNOFF PASS; clock 378.5 ps and 87.6 ps at SS extracted; utilization 54.51%
tree_p0,274f265,clock tree and global route without repair,,,,,,,,rel1 tree settings on the placed database; latest clock 386.9 ps and skew 74.3 ps at SS on the global-route estimate
tree_s13,ec7badd,clock tree and global route without repair,,,,,,,,clock nets on M6-M7; copies within 30 um; root buffers out; fanout limit 8; latest clock 345.0 ps and skew 39.8 ps at SS on the global-route estimate
cC,ec7badd,global route with repair,30.5,,14.0,0,,10991.8,66376,tree of s13; hold repair with HB1/HB2; 6504 hold buffers 474.0 um2; 2570 slew buffers at global route; utilization 54.00%
rel2,ec7badd,GDS and full sign-off from a clean clone,20.5,0.0,6.0,0,0 markers (114 of 570 windows),10991.8,66376,clock nets on M6-M7; root buffers out; fanout limit 8; copies within 30 um; HB2 hold buffers; SIGNOFF FAIL on clock slew at TT 72.1 ps (15 pins); clock 335.4 ps and 47.1 ps at SS extracted; utilization 53.997%
rel2_eco,7191b0f,ECO on rel2's routed database and full sign-off,20.4,0.0,4.9,0,0 markers (114 of 570 windows),10993.1,66378,3 clock gates enlarged and 2 slew buffers; 101 nets routed again in one round; SIGNOFF FAIL on clock slew at TT 76.0 ps (8 pins); clock 334.2 ps and 45.5 ps at SS extracted; utilization 53.999%
rel2_eco2,cc4dea7,ECO on rel2's routed database and full sign-off (a1d56a1),20.4,0.0,5.9,0,0 markers (114 of 570 windows),10993.5,66390,4 clock gates split each into two ICGx2; 8 hold and 2 slew buffers; 435 nets routed again in one round; SIGNOFF PASS; clock slew at TT 55.9 ps; clock 335.1 ps and 46.5 ps at SS extracted; SRAM offset 18.6 ps against the split budget of 20 ps; utilization 53.99993%
rel2_release,a1d56a1,signoff run --release on rel2_eco2's database,20.4,0.0,5.9,0,0 markers (114 of 570 windows),10993.5,66390,SIGNOFF PASS with 29 checks; record check matched the 20 figures of runs/signoff.csv
rel3,3cb5ac7,GDS and full sign-off from a clean clone (fa8e50a at sign-off),20.5,0.0,6.0,0,0 markers (114 of 570 windows),10991.8,66376,repeat of rel2: same figures and the same clock slew miss (72.084 ps at TT) on base; same ECO edit; stopped in the ECO route
rel4,9151348,GDS and full sign-off from a clean clone (release run),20.5,0.0,6.0,0,0 markers (114 of 570 windows),10991.8,66376,detailed route on 12 threads; same figures as rel2 and rel3 to the last digit; clock slew miss 72.084 ps at TT on 15 flops; 5 h 27 min from synthesis to the last view
rel4_eco,9151348,ECO on rel4's routed database and full sign-off (checks and views at 7de9a37),20.4,0.0,5.9,0,0 markers (114 of 570 windows),10993.5,66390,same edit as rel2 (4 gates split; 435 nets routed again in one 46-min round on 12 threads); SIGNOFF PASS with 28 checks; make checks PASS; views-compare PASS with no optimistic port figure
rel5,1d10b52,GDS and clock screen from a clean clone (release run),,,,0,not run,,,base not signed off: the clock screen on the flow's SPEF read 3 drivers over 60 ps at TT (72.1 ps); final DEF and SPEF equal rel4's; detailed route 121 min on 8 threads
rel5_eco,1d10b52,ECO on rel5's routed database and full sign-off (release run),20.4,0.0,5.9,0,0 markers (114 of 570 windows),10993.5,66390,same edit as rel4 on the flow's SPEF; SIGNOFF PASS with 28 checks and signoff --release PASS with 29; 104 of 105 sign-off figures equal rel4's; make checks PASS
rel6,4506caf,GDS and clock screen from a clean clone,,,,0,not run,,,three engine fixes laid out once; core five sites wider; global placement converged (release 1.0's had reverted at 20% overflow) and repair buffered 463 nets; utilization 54.39% after global route; clock screen 3 drivers over 60 ps at TT (60.8 ps); detailed route 57 min on 12 threads
rel6_eco,4506caf,ECO on rel6's routed database and full sign-off,4.1,0.0,6.4,0,0 markers (114 of 570 windows),11230.3,67497,3 clock gates split; SIGNOFF FAIL on electrical only: 4 slew pins over 227 ps (377.6 ps) behind two HB1xp67 that the ECO's slew repair chose as repeaters; gate-level runs 24 of 24 with the longer workload; own checks not run by make (utilization 54.39% and register spread 40.6 ps at SS by hand)
rel6_eco2,fb6102c,ECO again on rel6's routed database with the delay cells barred from slew and setup repair; sign-off stopped after electrical,4.9,0.0,6.4,0,not run,11230.2,67497,same 3 clock gate splits; BUFx2 in place of the two HB1xp67; electrical failed on 3 SE pins of one scan enable net at 227.5 ps at FF
rel6_swap,dfa5011,driver swap on base_eco2 (wire30310 BUFx24 R to SL) and full sign-off,4.9,0.0,6.4,0,0 markers (114 of 570 windows),11230.2,67497,SIGNOFF PASS with 28 checks; own checks fail utilization 54.39% and the plan's register spread 40.6 ps at SS; insertion delay 346.9 ps and skew 65.4 ps at SS; views and views-compare PASS; release bars not run
rel7_trials,71b50a4,placement trials from rel6's floorplan (scratch variants),,,,,not run,,,overflow 0.2: 1704 buffers in 751 nets before the tree and -6.1 ps; PLACE_DENSITY 0.56: 905 in 442 and +41.6 ps; overflow 0.18: 14 in 10 and +61.9 ps with 27622 um2 placed
rel7,88f14ff,GDS and clock screen from a clean clone,,,,0,not run,11000.6,66485,global placement stopped at 18% overflow; 14 buffers before the tree; utilization 53.96% after global route; clock screen 1 driver over 60 ps at TT (61.2 ps); detailed route 47 min on 12 threads
rel7_eco,88f14ff (bench 38b38ee),ECO on rel7's routed database and full sign-off,7.0,0.0,5.8,0,0 markers (114 of 570 windows),11001.3,66492,1 clock gate split; no driver swap needed; SIGNOFF PASS with 28 checks; make checks PASS (utilization 53.96%; register spread 28.9 ps at SS); 2 h 46 min from synthesis to the last view
rel7_release,102cdd2,signoff run --release on rel7_eco's database,7.0,0.0,5.8,0,0 markers (114 of 570 windows),11001.3,66492,SIGNOFF PASS with 29 checks; record check matched 26 figures of runs/signoff.csv; throughput_grants stays in signoff/pending
