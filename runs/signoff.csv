name,figure,value
jdet,bench_burst_cycles,8715
jdet,bench_latency_max_cycles,11000
jdet,bench_latency_min_cycles,11000
jdet,bench_power_from_ns,907332
jdet,bench_power_to_ns,2.05997e+06
jdet,bench_proc_max_cycles,8958
jdet,cell_area_um2,736426
jdet,core_area_um2,4.39702e+06
jdet,die_area_um2,4.48879e+06
jdet,excepted_endpoints,1432
jdet,exceptions,14
jdet,hold_slack_ns,0.032973
jdet,max_delays_ns,12.5
jdet,period_ns,12.5
jdet,power_mw,84.4498
jdet,setup_slack_ns,0.675042
jdet,synth_cells,57108
jdet,timed_endpoints,41214
jdet,wire_length_um,2.85751e+06
jdet-reliability,bench_burst_cycles,8715
jdet-reliability,bench_latency_max_cycles,11000
jdet-reliability,bench_latency_min_cycles,11000
jdet-reliability,bench_power_from_ns,907332
jdet-reliability,bench_power_to_ns,2.05997e+06
jdet-reliability,bench_proc_max_cycles,8958
jdet-reliability,cell_area_um2,783458
jdet-reliability,core_area_um2,4.39702e+06
jdet-reliability,die_area_um2,4.48879e+06
jdet-reliability,excepted_endpoints,1452
jdet-reliability,exceptions,14
jdet-reliability,hold_slack_ns,0.050605
jdet-reliability,max_delays_ns,12.5
jdet-reliability,period_ns,12.5
jdet-reliability,power_mw,87.4656
jdet-reliability,setup_slack_ns,0.746999
jdet-reliability,synth_cells,61882
jdet-reliability,timed_endpoints,43054
jdet-reliability,wire_length_um,3.03523e+06
jdet-soft-signed,bench_burst_cycles,8715
jdet-soft-signed,bench_latency_max_cycles,11000
jdet-soft-signed,bench_latency_min_cycles,11000
jdet-soft-signed,bench_power_from_ns,907332
jdet-soft-signed,bench_power_to_ns,2.05997e+06
jdet-soft-signed,bench_proc_max_cycles,8958
jdet-soft-signed,cell_area_um2,737017
jdet-soft-signed,core_area_um2,4.39702e+06
jdet-soft-signed,die_area_um2,4.48879e+06
jdet-soft-signed,excepted_endpoints,1436
jdet-soft-signed,exceptions,14
jdet-soft-signed,hold_slack_ns,0.05057
jdet-soft-signed,max_delays_ns,12.5
jdet-soft-signed,period_ns,12.5
jdet-soft-signed,power_mw,84.1279
jdet-soft-signed,setup_slack_ns,0.783528
jdet-soft-signed,synth_cells,57239
jdet-soft-signed,timed_endpoints,41248
jdet-soft-signed,wire_length_um,2.8671e+06
jdet100,bench_burst_cycles,8715
jdet100,bench_latency_max_cycles,11000
jdet100,bench_latency_min_cycles,11000
jdet100,bench_power_from_ns,725916
jdet100,bench_power_to_ns,1.64803e+06
jdet100,bench_proc_max_cycles,8958
jdet100,cell_area_um2,779332
jdet100,core_area_um2,4.39702e+06
jdet100,die_area_um2,4.48879e+06
jdet100,excepted_endpoints,1510
jdet100,exceptions,14
jdet100,hold_slack_ns,0.048563
jdet100,max_delays_ns,22.5
jdet100,period_ns,10
jdet100,power_mw,110.471
jdet100,setup_slack_ns,0.557772
jdet100,synth_cells,64491
jdet100,timed_endpoints,42170
jdet100,wire_length_um,3.04618e+06
