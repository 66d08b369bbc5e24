name,figure,value
fre,bench_cycles_per_100_beats,100
fre,bench_cycles_per_100_fragments,184
fre,bench_reassembly_latency_cycles,9
fre,cell_area_um2,14112.4
fre,core_area_um2,56687
fre,die_area_um2,58805.2
fre,excepted_endpoints,20504
fre,exceptions,15
fre,hold_slack_ns,-0.120551
fre,max_delays_ns,4.25
fre,period_ns,1
fre,power_mw,113.096
fre,setup_slack_ns,-0.00934
fre,synth_cells,66261
fre,timed_endpoints,79090
fre,wire_length_um,858778
