run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
lane_synth_1,brc_lane,synth,,,,,,3348.4,27217,TAPS 4; TAPS 3 gives 24753 cells; SLVT 41.6%
lane_floorplan_1,brc_lane,floorplan,,,,,,3540.7,28468,rows inset from the outline; SRAMs flush with the last row; 58.0% utilization
lane_place_1,brc_lane,place,0.031,0.0,0.0165,,,3520.1,28385,SS ideal clocks; clk_h +0.466 clk_q +0.467; SLVT 30% of logic cells after recovery; 57.7% utilization
lane_ci_1,brc_lane,global place,,,,,,3520.1,28385,CI gate passed in 340 s with 8 threads
