name,figure,value
yawl_srsce,bench_idle_end_ns,71189
yawl_srsce,bench_idle_start_ns,47495
yawl_srsce,bench_partial_end_ns,47495
yawl_srsce,bench_partial_start_ns,445
yawl_srsce,bench_symbol256_cycles,151884
yawl_srsce,bench_symbol_cycles,55823
yawl_srsce,bench_wake_cycles,3
yawl_srsce,bench_workload_end_ns,105463
yawl_srsce,bench_workload_start_ns,446
yawl_srsce,cell_area_um2,14373.3
yawl_srsce,core_area_um2,45191.5
yawl_srsce,die_area_um2,47073.6
yawl_srsce,excepted_endpoints,11
yawl_srsce,exceptions,7
yawl_srsce,hold_slack_ns,0.001569
yawl_srsce,max_delays_ns,0.941
yawl_srsce,period_ns,0.941
yawl_srsce,power_mw,37.9562
yawl_srsce,setup_slack_ns,0.011451
yawl_srsce,synth_cells,102438
yawl_srsce,timed_endpoints,61482
yawl_srsce,wire_length_um,585657
