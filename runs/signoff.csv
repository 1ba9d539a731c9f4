name,figure,value
despina_fce,bench_cycles,40106
despina_fce,bench_latency_cycles,24
despina_fce,bench_sample_interval_cycles,5
despina_fce,bench_shaper_cycles,2172
despina_fce,cell_area_um2,3466.45
despina_fce,core_area_um2,341837
despina_fce,die_area_um2,346137
despina_fce,excepted_endpoints,629
despina_fce,exceptions,15
despina_fce,hold_slack_ns,0.000455
despina_fce,max_delays_ns,10.8138
despina_fce,period_ns,0.8138
despina_fce,power_mw,593.388
despina_fce,setup_slack_ns,0.005031
despina_fce,synth_cells,19735
despina_fce,timed_endpoints,13795
despina_fce,wire_length_um,327008
despina_fce_b0,bench_cycles,40106
despina_fce_b0,bench_latency_cycles,24
despina_fce_b0,bench_sample_interval_cycles,5
despina_fce_b0,bench_shaper_cycles,2172
despina_fce_b0,cell_area_um2,3522
despina_fce_b0,core_area_um2,341837
despina_fce_b0,die_area_um2,346137
despina_fce_b0,excepted_endpoints,629
despina_fce_b0,exceptions,15
despina_fce_b0,hold_slack_ns,0.011425
despina_fce_b0,max_delays_ns,10.8138
despina_fce_b0,period_ns,0.8138
despina_fce_b0,power_mw,593.62
despina_fce_b0,setup_slack_ns,0.003878
despina_fce_b0,synth_cells,20187
despina_fce_b0,timed_endpoints,13807
despina_fce_b0,wire_length_um,334250
fce_link,bench_cycles,40106
fce_link,bench_latency_cycles,24
fce_link,bench_sample_interval_cycles,5
fce_link,bench_shaper_cycles,2172
fce_link,cell_area_um2,9134.46
fce_link,core_area_um2,30314.3
fce_link,die_area_um2,31414.4
fce_link,excepted_endpoints,0
fce_link,exceptions,2
fce_link,hold_slack_ns,0.007818
fce_link,period_ns,0.8138
fce_link,power_mw,72.7613
fce_link,setup_slack_ns,0.002885
fce_link,synth_cells,58248
fce_link,timed_endpoints,32810
fce_link,wire_length_um,322759
fce_link_b0,bench_cycles,40106
fce_link_b0,bench_latency_cycles,24
fce_link_b0,bench_sample_interval_cycles,5
fce_link_b0,bench_shaper_cycles,2172
fce_link_b0,cell_area_um2,9134.46
fce_link_b0,core_area_um2,30314.3
fce_link_b0,die_area_um2,31414.4
fce_link_b0,excepted_endpoints,0
fce_link_b0,exceptions,2
fce_link_b0,hold_slack_ns,0.007106
fce_link_b0,period_ns,0.8138
fce_link_b0,power_mw,72.7932
fce_link_b0,setup_slack_ns,0.001539
fce_link_b0,synth_cells,57623
fce_link_b0,timed_endpoints,32810
fce_link_b0,wire_length_um,323051
