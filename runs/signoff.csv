name,figure,value
bpd_cluster,bench_window_cycles,2175
bpd_cluster,cell_area_um2,3889.78
bpd_cluster,core_area_um2,132557
bpd_cluster,die_area_um2,261705
bpd_cluster,excepted_endpoints,380
bpd_cluster,exceptions,14
bpd_cluster,hold_slack_ns,0.011695
bpd_cluster,max_delays_ns,10.941
bpd_cluster,period_ns,0.941
bpd_cluster,power_mw,555.157
bpd_cluster,setup_slack_ns,0
bpd_cluster,synth_cells,15418
bpd_cluster,timed_endpoints,24644
bpd_cluster,wire_length_um,317056
bpd_cluster_eco,bench_window_cycles,2175
bpd_cluster_eco,cell_area_um2,3889.78
bpd_cluster_eco,core_area_um2,132557
bpd_cluster_eco,die_area_um2,261705
bpd_cluster_eco,excepted_endpoints,380
bpd_cluster_eco,exceptions,14
bpd_cluster_eco,hold_slack_ns,0.011695
bpd_cluster_eco,max_delays_ns,10.941
bpd_cluster_eco,period_ns,0.941
bpd_cluster_eco,power_mw,552.249
bpd_cluster_eco,setup_slack_ns,0
bpd_cluster_eco,synth_cells,15418
bpd_cluster_eco,timed_endpoints,24644
bpd_cluster_eco,wire_length_um,317056
bpd_cluster_ports,bench_window_cycles,2175
bpd_cluster_ports,cell_area_um2,3839.72
bpd_cluster_ports,core_area_um2,132557
bpd_cluster_ports,die_area_um2,261705
bpd_cluster_ports,excepted_endpoints,380
bpd_cluster_ports,exceptions,14
bpd_cluster_ports,hold_slack_ns,0.014598
bpd_cluster_ports,max_delays_ns,10.941
bpd_cluster_ports,period_ns,0.941
bpd_cluster_ports,power_mw,552.438
bpd_cluster_ports,setup_slack_ns,0
bpd_cluster_ports,synth_cells,15416
bpd_cluster_ports,timed_endpoints,24644
bpd_cluster_ports,wire_length_um,319544
bpd_cluster_spares,bench_window_cycles,2175
bpd_cluster_spares,cell_area_um2,3914.48
bpd_cluster_spares,core_area_um2,132557
bpd_cluster_spares,die_area_um2,261705
bpd_cluster_spares,excepted_endpoints,380
bpd_cluster_spares,exceptions,14
bpd_cluster_spares,hold_slack_ns,0.011694
bpd_cluster_spares,max_delays_ns,10.941
bpd_cluster_spares,period_ns,0.941
bpd_cluster_spares,power_mw,552.249
bpd_cluster_spares,setup_slack_ns,0
bpd_cluster_spares,synth_cells,15418
bpd_cluster_spares,timed_endpoints,24644
bpd_cluster_spares,wire_length_um,317183
bpd_partition,bench_iteration_cycles,81
bpd_partition,bench_window_cycles,2109
bpd_partition,cell_area_um2,7482.35
bpd_partition,core_area_um2,18812.9
bpd_partition,die_area_um2,20016.6
bpd_partition,excepted_endpoints,0
bpd_partition,exceptions,2
bpd_partition,hold_slack_ns,0.009988
bpd_partition,period_ns,0.941
bpd_partition,power_mw,68.3435
bpd_partition,setup_slack_ns,0.043042
bpd_partition,synth_cells,38289
bpd_partition,timed_endpoints,37654
bpd_partition,wire_length_um,322517
bpd_partition_eco,bench_iteration_cycles,81
bpd_partition_eco,bench_window_cycles,2109
bpd_partition_eco,cell_area_um2,7516.12
bpd_partition_eco,core_area_um2,18812.9
bpd_partition_eco,die_area_um2,20016.6
bpd_partition_eco,excepted_endpoints,0
bpd_partition_eco,exceptions,2
bpd_partition_eco,hold_slack_ns,0.009988
bpd_partition_eco,period_ns,0.941
bpd_partition_eco,power_mw,68.3407
bpd_partition_eco,setup_slack_ns,0.043042
bpd_partition_eco,synth_cells,38189
bpd_partition_eco,timed_endpoints,37790
bpd_partition_eco,wire_length_um,325261
bpd_partition_spares,bench_iteration_cycles,81
bpd_partition_spares,bench_window_cycles,2109
bpd_partition_spares,cell_area_um2,7565.52
bpd_partition_spares,core_area_um2,18812.9
bpd_partition_spares,die_area_um2,20016.6
bpd_partition_spares,excepted_endpoints,0
bpd_partition_spares,exceptions,2
bpd_partition_spares,hold_slack_ns,0.009988
bpd_partition_spares,period_ns,0.941
bpd_partition_spares,power_mw,68.341
bpd_partition_spares,setup_slack_ns,0.043042
bpd_partition_spares,synth_cells,38189
bpd_partition_spares,timed_endpoints,37790
bpd_partition_spares,wire_length_um,325496
