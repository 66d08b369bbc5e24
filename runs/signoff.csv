name,figure,value
fre,bench_cycles_per_100_beats,100
fre,bench_cycles_per_100_fragments,184
fre,bench_lone_lane_percent,75.5
fre,bench_lone_lane_percent_stop_distance,98.4
fre,bench_long_packet_gbps,40
fre,bench_long_packet_gbps_stop_distance,53
fre,bench_reassembly_latency_cycles,9
fre,cell_area_um2,14612.2
fre,core_area_um2,56687
fre,die_area_um2,58805.2
fre,excepted_endpoints,20505
fre,exceptions,15
fre,hold_slack_ns,0.006234
fre,max_delays_ns,4.25
fre,period_ns,1
fre,power_mw,116.939
fre,setup_slack_ns,0.005592
fre,synth_cells,66212
fre,timed_endpoints,79788
fre,wire_length_um,863124
