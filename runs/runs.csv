run,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
base,28def94,detailed placement,-106.4,-5868.6,-14.4,not run,not run,8987.7,55900,first complete RTL; synthesized cells; S5 misses
depth20,c8ff788,synthesis,,,,,,7340.6,47117,R2T_DEPTH 20
depth24,c8ff788,synthesis,,,,,,7690.3,49128,R2T_DEPTH 24
depth28,c8ff788,synthesis,,,,,,8023.9,50913,R2T_DEPTH 28
place_s5,3fb0748,detailed placement,12.6,0.0,-14.0,not run,not run,10086.6,57419,S5 selects registered; cells include 7883 taps
cts_trial,28def94,clock tree (scratch),,,,not run,not run,,,insertion 541 ps and skew 110 ps at SS
