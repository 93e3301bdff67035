name,figure,value
brc_lane,bench_latency_acq_cycles,20
brc_lane,bench_latency_trig_cycles,18
brc_lane,bench_samples_per_cycle,4
brc_lane,cell_area_um2,3783.13
brc_lane,core_area_um2,8669.18
brc_lane,die_area_um2,8771.42
brc_lane,excepted_endpoints,228
brc_lane,exceptions,5
brc_lane,hold_slack_ns,0.004107
brc_lane,period_ns,0.88889
brc_lane,power_mw,15.5663
brc_lane,setup_slack_ns,0.005008
brc_lane,synth_cells,24808
brc_lane,timed_endpoints,12488
brc_lane,wire_length_um,132929
metope_brc,bench_latency_acq_cycles,20
metope_brc,bench_latency_trig_cycles,18
metope_brc,bench_samples_per_cycle,4
metope_brc,cell_area_um2,1246.5
metope_brc,core_area_um2,38729.1
metope_brc,die_area_um2,38809.8
metope_brc,excepted_endpoints,337
metope_brc,exceptions,15
metope_brc,hold_slack_ns,0.006329
metope_brc,max_delays_ns,13.5556
metope_brc,output_rate_gsps,4.49999
metope_brc,period_ns,0.88889
metope_brc,power_mw,64.5862
metope_brc,setup_slack_ns,0.048579
metope_brc,synth_cells,7752
metope_brc,timed_endpoints,4132
metope_brc,wire_length_um,165588
