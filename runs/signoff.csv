name,figure,value
byte_lane,bench_read_gbytes_per_s,34.13
byte_lane,bench_read_latency_edges,13
byte_lane,bench_write_gbytes_per_s,34.13
byte_lane,cell_area_um2,4648.07
byte_lane,core_area_um2,6707.09
byte_lane,die_area_um2,7073.34
byte_lane,excepted_endpoints,294
byte_lane,exceptions,12
byte_lane,hold_slack_ns,0.005394
byte_lane,max_delays_ns,1.1875
byte_lane,period_ns,0.9375
byte_lane,power_mw,7.66728
byte_lane,setup_slack_ns,0.029699
byte_lane,synth_cells,23953
byte_lane,timed_endpoints,25480
byte_lane,wire_length_um,125460
lobsterpot_phy,bench_read_gbytes_per_s,34.13
lobsterpot_phy,bench_read_latency_edges,13
lobsterpot_phy,bench_write_gbytes_per_s,34.13
lobsterpot_phy,cell_area_um2,9327.85
lobsterpot_phy,core_area_um2,60722.1
lobsterpot_phy,die_area_um2,64462
lobsterpot_phy,excepted_endpoints,1318
lobsterpot_phy,exceptions,17
lobsterpot_phy,hold_slack_ns,-0.012163
lobsterpot_phy,max_delays_ns,4.6875
lobsterpot_phy,period_ns,0.9375
lobsterpot_phy,power_mw,70.5846
lobsterpot_phy,setup_slack_ns,0.023262
lobsterpot_phy,synth_cells,49040
lobsterpot_phy,timed_endpoints,43910
lobsterpot_phy,wire_length_um,706620
