name,figure,value
dwt,bench_l1_latency,28
dwt,bench_l1_latency_max,36
dwt,bench_lanes,4
dwt,bench_tile256_cycles,16888
dwt,cell_area_um2,23678.3
dwt,core_area_um2,58699.7
dwt,die_area_um2,59757.6
dwt,excepted_endpoints,2188
dwt,exceptions,20
dwt,hold_slack_ns,0.004313
dwt,l1_latency_spread,0
dwt,max_delays_ns,10.888
dwt,period_ns,0.888
dwt,power_mw,124.94
dwt,setup_slack_ns,0.011893
dwt,synth_cells,130644
dwt,tile256_lane_cycles,67552
dwt,timed_endpoints,126548
dwt,wire_length_um,891963
