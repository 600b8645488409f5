name,figure,value
bfc_part,bench_build_latency_max,1864
bfc_part,bench_cycles,4096
bfc_part,bench_values_per_cycle,24
bfc_part,bench_values_per_cycle_outliers,24
bfc_part,bench_worst_values_per_cycle,24
bfc_part,cell_area_um2,10306.3
bfc_part,core_area_um2,40475.7
bfc_part,die_area_um2,41366.9
bfc_part,excepted_endpoints,0
bfc_part,exceptions,4
bfc_part,hold_slack_ns,0.00779
bfc_part,period_ns,1
bfc_part,power_mw,160.803
bfc_part,setup_slack_ns,-0.00529
bfc_part,synth_cells,67044
bfc_part,timed_endpoints,44384
bfc_part,wire_length_um,697235
bfc_top,bench_cycles,4096
bfc_top,bench_values_per_cycle,24
bfc_top,bench_worst_values_per_cycle,24
bfc_top,cell_area_um2,15351
bfc_top,core_area_um2,213640
bfc_top,die_area_um2,215698
bfc_top,excepted_endpoints,876
bfc_top,exceptions,16
bfc_top,hold_slack_ns,-0.188748
bfc_top,max_delays_ns,1
bfc_top,period_ns,1
bfc_top,power_mw,98.9287
bfc_top,setup_slack_ns,-2.58034
bfc_top,synth_cells,61054
bfc_top,timed_endpoints,69446
bfc_top,wire_length_um,2.29897e+06
