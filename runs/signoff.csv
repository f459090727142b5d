name,figure,value
anabatic_sync,bench_cycles,296935
anabatic_sync,bench_input_samples_per_kcycle,1000
anabatic_sync,bench_loop_latency_core_cycles,29
anabatic_sync,cell_area_um2,507096
anabatic_sync,core_area_um2,6.90314e+06
anabatic_sync,die_area_um2,7.11021e+06
anabatic_sync,excepted_endpoints,852
anabatic_sync,exceptions,13
anabatic_sync,hold_slack_ns,0.114018
anabatic_sync,max_delays_ns,7.8125
anabatic_sync,period_ns,7.8125
anabatic_sync,power_mw,72.8393
anabatic_sync,setup_slack_ns,0.44867
anabatic_sync,synth_cells,25416
anabatic_sync,timed_endpoints,17429
anabatic_sync,wire_length_um,3.01441e+06
anabatic_sync_eco1,bench_cycles,297028
anabatic_sync_eco1,bench_input_samples_per_kcycle,1000
anabatic_sync_eco1,bench_loop_latency_core_cycles,29
anabatic_sync_eco1,cell_area_um2,515368
anabatic_sync_eco1,core_area_um2,6.90314e+06
anabatic_sync_eco1,die_area_um2,7.11021e+06
anabatic_sync_eco1,excepted_endpoints,852
anabatic_sync_eco1,exceptions,13
anabatic_sync_eco1,hold_slack_ns,0.113402
anabatic_sync_eco1,max_delays_ns,7.8125
anabatic_sync_eco1,period_ns,7.8125
anabatic_sync_eco1,power_mw,72.8971
anabatic_sync_eco1,setup_slack_ns,0.132422
anabatic_sync_eco1,synth_cells,25687
anabatic_sync_eco1,timed_endpoints,17829
anabatic_sync_eco1,wire_length_um,3.11949e+06
anabatic_sync_t4,bench_cycles,297028
anabatic_sync_t4,bench_input_samples_per_kcycle,1000
anabatic_sync_t4,bench_loop_latency_core_cycles,29
anabatic_sync_t4,cell_area_um2,538937
anabatic_sync_t4,core_area_um2,6.61073e+06
anabatic_sync_t4,die_area_um2,6.81318e+06
anabatic_sync_t4,excepted_endpoints,852
anabatic_sync_t4,exceptions,13
anabatic_sync_t4,hold_slack_ns,0.103788
anabatic_sync_t4,max_delays_ns,7.8125
anabatic_sync_t4,period_ns,7.8125
anabatic_sync_t4,power_mw,57.8086
anabatic_sync_t4,setup_slack_ns,0.378884
anabatic_sync_t4,synth_cells,25613
anabatic_sync_t4,timed_endpoints,17829
anabatic_sync_t4,wire_length_um,3.11463e+06
sync_branch,bench_cycles,296935
sync_branch,bench_input_samples_per_kcycle,1000
sync_branch,bench_loop_latency_core_cycles,29
sync_branch,cell_area_um2,503091
sync_branch,core_area_um2,1.36613e+06
sync_branch,die_area_um2,1.38551e+06
sync_branch,excepted_endpoints,16
sync_branch,exceptions,6
sync_branch,hold_slack_ns,0.046109
sync_branch,period_ns,7.8125
sync_branch,power_mw,14.4445
sync_branch,setup_slack_ns,0.802798
sync_branch,synth_cells,28052
sync_branch,timed_endpoints,17756
sync_branch,wire_length_um,1.38261e+06
sync_branch_t4,bench_cycles,297028
sync_branch_t4,bench_input_samples_per_kcycle,1000
sync_branch_t4,bench_loop_latency_core_cycles,29
sync_branch_t4,cell_area_um2,446175
sync_branch_t4,core_area_um2,1.3009e+06
sync_branch_t4,die_area_um2,1.31935e+06
sync_branch_t4,excepted_endpoints,16
sync_branch_t4,exceptions,6
sync_branch_t4,hold_slack_ns,0.067251
sync_branch_t4,period_ns,7.8125
sync_branch_t4,power_mw,10.7249
sync_branch_t4,setup_slack_ns,0.865791
sync_branch_t4,synth_cells,24022
sync_branch_t4,timed_endpoints,16156
sync_branch_t4,wire_length_um,1.29676e+06
