name,figure,value
crowberry_rx,bench_decode_latency_cycles,48148
crowberry_rx,bench_decoder_lanes,1
crowberry_rx,bench_virus_end_ns,9.73288e+06
crowberry_rx,bench_virus_start_ns,9.31495e+06
crowberry_rx,cell_area_um2,1.55783e+06
crowberry_rx,core_area_um2,4.9916e+06
crowberry_rx,decode_latency_lane_cycles,48148
crowberry_rx,die_area_um2,8.60836e+06
crowberry_rx,excepted_endpoints,29000
crowberry_rx,exceptions,23
crowberry_rx,hold_slack_ns,0.079414
crowberry_rx,max_delays_ns,8.68
crowberry_rx,period_ns,8.68
crowberry_rx,power_mw,69.8539
crowberry_rx,setup_slack_ns,0.619623
crowberry_rx,synth_cells,67261
crowberry_rx,timed_endpoints,118392
crowberry_rx,wire_length_um,4.78305e+06
