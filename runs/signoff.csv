name,figure,value
anther_mmu,bench_cycles,11521
anther_mmu,bench_descriptors_per_cycle_per_partition,2
anther_mmu,bench_releases_per_cycle_per_partition,2
anther_mmu,bench_workload_window_end_ns,9193
anther_mmu,bench_workload_window_start_ns,7193
anther_mmu,cell_area_um2,2254.07
anther_mmu,core_area_um2,73245.8
anther_mmu,die_area_um2,73475.2
anther_mmu,excepted_endpoints,20
anther_mmu,exceptions,3
anther_mmu,hold_slack_ns,0.007615
anther_mmu,period_ns,1
anther_mmu,power_mw,308.635
anther_mmu,setup_slack_ns,0.028445
anther_mmu,synth_cells,6849
anther_mmu,timed_endpoints,11220
anther_mmu,wire_length_um,389496
anther_mmu_1100,bench_cycles,11521
anther_mmu_1100,bench_descriptors_per_cycle_per_partition,2
anther_mmu_1100,bench_releases_per_cycle_per_partition,2
anther_mmu_1100,bench_workload_window_end_ns,8356
anther_mmu_1100,bench_workload_window_start_ns,6538
anther_mmu_1100,cell_area_um2,2221.76
anther_mmu_1100,core_area_um2,73245.8
anther_mmu_1100,die_area_um2,73475.2
anther_mmu_1100,excepted_endpoints,20
anther_mmu_1100,exceptions,3
anther_mmu_1100,hold_slack_ns,0.00672
anther_mmu_1100,period_ns,0.909
anther_mmu_1100,power_mw,339.039
anther_mmu_1100,setup_slack_ns,0.010929
anther_mmu_1100,synth_cells,6849
anther_mmu_1100,timed_endpoints,11220
anther_mmu_1100,wire_length_um,385906
anther_mmu_eco,bench_cycles,11521
anther_mmu_eco,bench_descriptors_per_cycle_per_partition,2
anther_mmu_eco,bench_releases_per_cycle_per_partition,2
anther_mmu_eco,bench_workload_window_end_ns,9193
anther_mmu_eco,bench_workload_window_start_ns,7193
anther_mmu_eco,cell_area_um2,2175.13
anther_mmu_eco,core_area_um2,73245.8
anther_mmu_eco,die_area_um2,73475.2
anther_mmu_eco,excepted_endpoints,20
anther_mmu_eco,exceptions,3
anther_mmu_eco,hold_slack_ns,0.013133
anther_mmu_eco,period_ns,1
anther_mmu_eco,power_mw,305.804
anther_mmu_eco,setup_slack_ns,0.009118
anther_mmu_eco,synth_cells,6484
anther_mmu_eco,timed_endpoints,11076
anther_mmu_eco,wire_length_um,383848
anther_mmu_metal,bench_cycles,11521
anther_mmu_metal,bench_descriptors_per_cycle_per_partition,2
anther_mmu_metal,bench_releases_per_cycle_per_partition,2
anther_mmu_metal,bench_workload_window_end_ns,9193
anther_mmu_metal,bench_workload_window_start_ns,7193
anther_mmu_metal,cell_area_um2,2175.13
anther_mmu_metal,core_area_um2,73245.8
anther_mmu_metal,die_area_um2,73475.2
anther_mmu_metal,excepted_endpoints,20
anther_mmu_metal,exceptions,3
anther_mmu_metal,hold_slack_ns,0.013133
anther_mmu_metal,period_ns,1
anther_mmu_metal,power_mw,305.738
anther_mmu_metal,setup_slack_ns,0.009118
anther_mmu_metal,synth_cells,6484
anther_mmu_metal,timed_endpoints,11076
anther_mmu_metal,wire_length_um,383848
anther_partition,bench_cycles,11521
anther_partition,bench_descriptors_per_cycle_per_partition,2
anther_partition,bench_releases_per_cycle_per_partition,2
anther_partition,bench_workload_window_end_ns,9193
anther_partition,bench_workload_window_start_ns,7193
anther_partition,cell_area_um2,3840.04
anther_partition,core_area_um2,15303.9
anther_partition,die_area_um2,15857.4
anther_partition,excepted_endpoints,0
anther_partition,exceptions,2
anther_partition,hold_slack_ns,0.005252
anther_partition,period_ns,1
anther_partition,power_mw,75.4482
anther_partition,setup_slack_ns,0.007267
anther_partition,synth_cells,24851
anther_partition,timed_endpoints,15874
anther_partition,wire_length_um,299995
anther_partition_1100,bench_cycles,11521
anther_partition_1100,bench_descriptors_per_cycle_per_partition,2
anther_partition_1100,bench_releases_per_cycle_per_partition,2
anther_partition_1100,bench_workload_window_end_ns,8356
anther_partition_1100,bench_workload_window_start_ns,6538
anther_partition_1100,cell_area_um2,3833.72
anther_partition_1100,core_area_um2,15303.9
anther_partition_1100,die_area_um2,15857.4
anther_partition_1100,excepted_endpoints,0
anther_partition_1100,exceptions,2
anther_partition_1100,hold_slack_ns,0.006337
anther_partition_1100,period_ns,0.909
anther_partition_1100,power_mw,82.8634
anther_partition_1100,setup_slack_ns,0.011173
anther_partition_1100,synth_cells,24851
anther_partition_1100,timed_endpoints,15874
anther_partition_1100,wire_length_um,295802
anther_partition_eco,bench_cycles,11521
anther_partition_eco,bench_descriptors_per_cycle_per_partition,2
anther_partition_eco,bench_releases_per_cycle_per_partition,2
anther_partition_eco,bench_workload_window_end_ns,9193
anther_partition_eco,bench_workload_window_start_ns,7193
anther_partition_eco,cell_area_um2,3287.18
anther_partition_eco,core_area_um2,15303.9
anther_partition_eco,die_area_um2,15857.4
anther_partition_eco,excepted_endpoints,0
anther_partition_eco,exceptions,2
anther_partition_eco,hold_slack_ns,0.006031
anther_partition_eco,period_ns,1
anther_partition_eco,power_mw,74.7753
anther_partition_eco,setup_slack_ns,0.014412
anther_partition_eco,synth_cells,22020
anther_partition_eco,timed_endpoints,15026
anther_partition_eco,wire_length_um,231297
anther_partition_metal,bench_cycles,11521
anther_partition_metal,bench_descriptors_per_cycle_per_partition,2
anther_partition_metal,bench_releases_per_cycle_per_partition,2
anther_partition_metal,bench_workload_window_end_ns,9193
anther_partition_metal,bench_workload_window_start_ns,7193
anther_partition_metal,cell_area_um2,3281.1
anther_partition_metal,core_area_um2,15303.9
anther_partition_metal,die_area_um2,15857.4
anther_partition_metal,excepted_endpoints,0
anther_partition_metal,exceptions,2
anther_partition_metal,hold_slack_ns,0.006047
anther_partition_metal,period_ns,1
anther_partition_metal,power_mw,74.7589
anther_partition_metal,setup_slack_ns,0.014783
anther_partition_metal,synth_cells,22020
anther_partition_metal,timed_endpoints,15026
anther_partition_metal,wire_length_um,227496
