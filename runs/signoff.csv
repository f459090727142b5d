name,figure,value
anabatic_sync,bench_cycles,1.03628e+06
anabatic_sync,bench_input_samples_per_kcycle,1001
anabatic_sync,bench_loop_latency_core_cycles,29
anabatic_sync,cell_area_um2,524265
anabatic_sync,core_area_um2,6.69673e+06
anabatic_sync,die_area_um2,6.90054e+06
anabatic_sync,excepted_endpoints,848
anabatic_sync,exceptions,13
anabatic_sync,hold_slack_ns,0.09774
anabatic_sync,max_delays_ns,7.8125
anabatic_sync,period_ns,7.8125
anabatic_sync,power_mw,73.521
anabatic_sync,setup_slack_ns,0.308696
anabatic_sync,synth_cells,25758
anabatic_sync,timed_endpoints,18206
anabatic_sync,wire_length_um,3.07955e+06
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
anabatic_sync_t4,bench_cycles,1.00669e+06
anabatic_sync_t4,bench_input_samples_per_kcycle,1001
anabatic_sync_t4,bench_loop_latency_core_cycles,29
anabatic_sync_t4,cell_area_um2,533838
anabatic_sync_t4,core_area_um2,6.44337e+06
anabatic_sync_t4,die_area_um2,6.64338e+06
anabatic_sync_t4,excepted_endpoints,848
anabatic_sync_t4,exceptions,13
anabatic_sync_t4,hold_slack_ns,0.102454
anabatic_sync_t4,max_delays_ns,7.8125
anabatic_sync_t4,period_ns,7.8125
anabatic_sync_t4,power_mw,58.9609
anabatic_sync_t4,setup_slack_ns,0.712796
anabatic_sync_t4,synth_cells,25718
anabatic_sync_t4,timed_endpoints,18206
anabatic_sync_t4,wire_length_um,2.85516e+06
sync_branch,bench_cycles,1.03628e+06
sync_branch,bench_input_samples_per_kcycle,1001
sync_branch,bench_loop_latency_core_cycles,29
sync_branch,cell_area_um2,509039
sync_branch,core_area_um2,1.32008e+06
sync_branch,die_area_um2,1.33881e+06
sync_branch,excepted_endpoints,16
sync_branch,exceptions,6
sync_branch,hold_slack_ns,0.074617
sync_branch,period_ns,7.8125
sync_branch,power_mw,14.5213
sync_branch,setup_slack_ns,0.903865
sync_branch,synth_cells,28429
sync_branch,timed_endpoints,18056
sync_branch,wire_length_um,1.40217e+06
sync_branch_t4,bench_cycles,1.00669e+06
sync_branch_t4,bench_input_samples_per_kcycle,1001
sync_branch_t4,bench_loop_latency_core_cycles,29
sync_branch_t4,cell_area_um2,451907
sync_branch_t4,core_area_um2,1.26399e+06
sync_branch_t4,die_area_um2,1.28245e+06
sync_branch_t4,excepted_endpoints,16
sync_branch_t4,exceptions,6
sync_branch_t4,hold_slack_ns,0.081574
sync_branch_t4,period_ns,7.8125
sync_branch_t4,power_mw,10.9657
sync_branch_t4,setup_slack_ns,0.763793
sync_branch_t4,synth_cells,24294
sync_branch_t4,timed_endpoints,16456
sync_branch_t4,wire_length_um,1.32508e+06
