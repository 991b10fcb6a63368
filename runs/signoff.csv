name,figure,value
oht_slice,bench_bi_latency_cycles,6
oht_slice,bench_from_ns,3390
oht_slice,bench_odu_gbps,1792
oht_slice,bench_to_ns,18391
oht_slice,cell_area_um2,5335.78
oht_slice,core_area_um2,12858.4
oht_slice,die_area_um2,13352.9
oht_slice,excepted_endpoints,0
oht_slice,exceptions,2
oht_slice,hold_slack_ns,0.004721
oht_slice,period_ns,1
oht_slice,power_mw,27.4426
oht_slice,setup_slack_ns,0.004537
oht_slice,synth_cells,26613
oht_slice,timed_endpoints,39603
oht_slice,wire_length_um,225338
oht_top,bench_bi_latency_cycles,6
oht_top,bench_from_ns,3390
oht_top,bench_odu_gbps,1792
oht_top,bench_to_ns,18391
oht_top,cell_area_um2,1868.98
oht_top,core_area_um2,87437.3
oht_top,die_area_um2,88003.2
oht_top,excepted_endpoints,522
oht_top,exceptions,8
oht_top,hold_slack_ns,0.002833
oht_top,max_delays_ns,11
oht_top,period_ns,1
oht_top,power_mw,119.886
oht_top,setup_slack_ns,0
oht_top,synth_cells,8758
oht_top,timed_endpoints,16629
oht_top,wire_length_um,190350
