name,figure,value
brc_lane,bench_latency_acq_cycles,20
brc_lane,bench_latency_trig_cycles,18
brc_lane,bench_samples_per_cycle,4
brc_lane,cell_area_um2,3761.33
brc_lane,core_area_um2,8669.18
brc_lane,die_area_um2,8771.42
brc_lane,excepted_endpoints,228
brc_lane,exceptions,5
brc_lane,hold_slack_ns,0.007475
brc_lane,period_ns,0.88889
brc_lane,power_mw,15.5956
brc_lane,setup_slack_ns,0.019355
brc_lane,synth_cells,24919
brc_lane,timed_endpoints,12488
brc_lane,wire_length_um,130420
