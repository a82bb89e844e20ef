name,figure,value
bpd_partition,bench_iteration_cycles,81
bpd_partition,bench_window_cycles,2109
bpd_partition,cell_area_um2,7482.94
bpd_partition,core_area_um2,18812.9
bpd_partition,die_area_um2,20016.6
bpd_partition,excepted_endpoints,0
bpd_partition,exceptions,2
bpd_partition,hold_slack_ns,0.009302
bpd_partition,period_ns,0.941
bpd_partition,power_mw,68.7041
bpd_partition,setup_slack_ns,0.039852
bpd_partition,synth_cells,38156
bpd_partition,timed_endpoints,37654
bpd_partition,wire_length_um,313196
