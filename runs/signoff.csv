name,figure,value
anther_mmu,bench_cycles,11521
anther_mmu,bench_descriptors_per_cycle_per_partition,2
anther_mmu,bench_releases_per_cycle_per_partition,2
anther_mmu,bench_workload_window_end_ns,9193
anther_mmu,bench_workload_window_start_ns,7193
anther_mmu,cell_area_um2,2263.22
anther_mmu,core_area_um2,73245.8
anther_mmu,die_area_um2,73475.2
anther_mmu,excepted_endpoints,20
anther_mmu,exceptions,3
anther_mmu,hold_slack_ns,0.004995
anther_mmu,period_ns,1
anther_mmu,power_mw,308.633
anther_mmu,setup_slack_ns,0.02183
anther_mmu,synth_cells,6849
anther_mmu,timed_endpoints,11220
anther_mmu,wire_length_um,388727
anther_mmu_1100,bench_cycles,11521
anther_mmu_1100,bench_descriptors_per_cycle_per_partition,2
anther_mmu_1100,bench_releases_per_cycle_per_partition,2
anther_mmu_1100,bench_workload_window_end_ns,8356
anther_mmu_1100,bench_workload_window_start_ns,6538
anther_mmu_1100,cell_area_um2,2221.45
anther_mmu_1100,core_area_um2,73245.8
anther_mmu_1100,die_area_um2,73475.2
anther_mmu_1100,excepted_endpoints,20
anther_mmu_1100,exceptions,3
anther_mmu_1100,hold_slack_ns,0.006743
anther_mmu_1100,period_ns,0.909
anther_mmu_1100,power_mw,339.034
anther_mmu_1100,setup_slack_ns,0.011599
anther_mmu_1100,synth_cells,6849
anther_mmu_1100,timed_endpoints,11220
anther_mmu_1100,wire_length_um,385569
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
