name,figure,value
crowberry_rx,bench_decode_latency_cycles,48148
crowberry_rx,bench_decoder_lanes,1
crowberry_rx,bench_virus_end_ns,9.73288e+06
crowberry_rx,bench_virus_start_ns,9.31495e+06
crowberry_rx,cell_area_um2,1.55783e+06
crowberry_rx,core_area_um2,4.9916e+06
crowberry_rx,decode_latency_lane_cycles,48148
crowberry_rx,die_area_um2,8.60836e+06
crowberry_rx,excepted_endpoints,29004
crowberry_rx,exceptions,25
crowberry_rx,hold_slack_ns,0.079414
crowberry_rx,max_delays_ns,8.68
crowberry_rx,multicycles,3
crowberry_rx,period_ns,8.68
crowberry_rx,power_mw,69.8539
crowberry_rx,setup_slack_ns,0.619623
crowberry_rx,synth_cells,67261
crowberry_rx,timed_endpoints,118392
crowberry_rx,wire_length_um,4.78305e+06
crowberry_rx-eco1,bench_decode_latency_cycles,48148
crowberry_rx-eco1,bench_decoder_lanes,1
crowberry_rx-eco1,bench_virus_end_ns,9.73288e+06
crowberry_rx-eco1,bench_virus_start_ns,9.31495e+06
crowberry_rx-eco1,cell_area_um2,1.56018e+06
crowberry_rx-eco1,core_area_um2,4.9916e+06
crowberry_rx-eco1,decode_latency_lane_cycles,48148
crowberry_rx-eco1,die_area_um2,8.60836e+06
crowberry_rx-eco1,excepted_endpoints,29030
crowberry_rx-eco1,exceptions,25
crowberry_rx-eco1,hold_slack_ns,0.08239
crowberry_rx-eco1,max_delays_ns,8.68
crowberry_rx-eco1,multicycles,3
crowberry_rx-eco1,period_ns,8.68
crowberry_rx-eco1,power_mw,69.6001
crowberry_rx-eco1,setup_slack_ns,0.336742
crowberry_rx-eco1,synth_cells,67631
crowberry_rx-eco1,timed_endpoints,117065
crowberry_rx-eco1,wire_length_um,4.8319e+06
