name,figure,value
menkalinan_pf,bench_demands_per_kcycle,1000
menkalinan_pf,bench_hit_latency_cycles,5
menkalinan_pf,bench_miss_latency_cycles,6
menkalinan_pf,bench_train_demands,6
menkalinan_pf,cell_area_um2,3745.95
menkalinan_pf,core_area_um2,149187
menkalinan_pf,die_area_um2,150937
menkalinan_pf,excepted_endpoints,17962
menkalinan_pf,exceptions,20
menkalinan_pf,hold_slack_ns,0.008069
menkalinan_pf,max_delays_ns,6.90563
menkalinan_pf,multicycles,3
menkalinan_pf,period_ns,0.833
menkalinan_pf,power_mw,339.449
menkalinan_pf,setup_slack_ns,0.026116
menkalinan_pf,synth_cells,12994
menkalinan_pf,timed_endpoints,20047
menkalinan_pf,wire_length_um,343227
pf_channel,bench_demands_per_kcycle,1000
pf_channel,bench_hit_latency_cycles,5
pf_channel,bench_miss_latency_cycles,6
pf_channel,bench_train_demands,6
pf_channel,cell_area_um2,13605
pf_channel,core_area_um2,28513.3
pf_channel,die_area_um2,29325.8
pf_channel,excepted_endpoints,21988
pf_channel,exceptions,9
pf_channel,hold_slack_ns,0.008979
pf_channel,max_delays_ns,4.333
pf_channel,period_ns,0.833
pf_channel,power_mw,74.8994
pf_channel,setup_slack_ns,0.010988
pf_channel,synth_cells,60530
pf_channel,timed_endpoints,70086
pf_channel,wire_length_um,828643
