name,figure,value
hornpipe_mus,bench_idle_end_ns,4884
hornpipe_mus,bench_idle_start_ns,2834
hornpipe_mus,bench_selection_cycles,2150
hornpipe_mus,bench_turnaround_cycles,17
hornpipe_mus,cell_area_um2,15878.7
hornpipe_mus,core_area_um2,45677.2
hornpipe_mus,die_area_um2,47554.6
hornpipe_mus,excepted_endpoints,428
hornpipe_mus,exceptions,15
hornpipe_mus,hold_slack_ns,0.013038
hornpipe_mus,max_delays_ns,17.727
hornpipe_mus,period_ns,0.909
hornpipe_mus,power_mw,101.063
hornpipe_mus,setup_slack_ns,0.016321
hornpipe_mus,synth_cells,82477
hornpipe_mus,timed_endpoints,87974
hornpipe_mus,wire_length_um,955442
hornpipe_mus_1g2,bench_idle_end_ns,4649
hornpipe_mus_1g2,bench_idle_start_ns,2599
hornpipe_mus_1g2,bench_selection_cycles,2150
hornpipe_mus_1g2,bench_turnaround_cycles,17
hornpipe_mus_1g2,cell_area_um2,16208.4
hornpipe_mus_1g2,core_area_um2,45677.2
hornpipe_mus_1g2,die_area_um2,47554.6
hornpipe_mus_1g2,excepted_endpoints,428
hornpipe_mus_1g2,exceptions,15
hornpipe_mus_1g2,hold_slack_ns,0.008349
hornpipe_mus_1g2,max_delays_ns,17.499
hornpipe_mus_1g2,period_ns,0.833
hornpipe_mus_1g2,power_mw,114.271
hornpipe_mus_1g2,setup_slack_ns,0.007543
hornpipe_mus_1g2,synth_cells,80210
hornpipe_mus_1g2,timed_endpoints,87970
hornpipe_mus_1g2,wire_length_um,958607
hornpipe_mus_1g2_eco2,bench_idle_end_ns,4649
hornpipe_mus_1g2_eco2,bench_idle_start_ns,2599
hornpipe_mus_1g2_eco2,bench_selection_cycles,2150
hornpipe_mus_1g2_eco2,bench_turnaround_cycles,17
hornpipe_mus_1g2_eco2,cell_area_um2,15712
hornpipe_mus_1g2_eco2,core_area_um2,45677.2
hornpipe_mus_1g2_eco2,die_area_um2,47554.6
hornpipe_mus_1g2_eco2,excepted_endpoints,428
hornpipe_mus_1g2_eco2,exceptions,15
hornpipe_mus_1g2_eco2,hold_slack_ns,0.006118
hornpipe_mus_1g2_eco2,max_delays_ns,17.499
hornpipe_mus_1g2_eco2,period_ns,0.833
hornpipe_mus_1g2_eco2,power_mw,110.26
hornpipe_mus_1g2_eco2,setup_slack_ns,1.3e-05
hornpipe_mus_1g2_eco2,synth_cells,80069
hornpipe_mus_1g2_eco2,timed_endpoints,88002
hornpipe_mus_1g2_eco2,wire_length_um,942944
hornpipe_mus_eco1,bench_idle_end_ns,4884
hornpipe_mus_eco1,bench_idle_start_ns,2834
hornpipe_mus_eco1,bench_selection_cycles,2150
hornpipe_mus_eco1,bench_turnaround_cycles,17
hornpipe_mus_eco1,cell_area_um2,15895.2
hornpipe_mus_eco1,core_area_um2,45677.2
hornpipe_mus_eco1,die_area_um2,47554.6
hornpipe_mus_eco1,excepted_endpoints,428
hornpipe_mus_eco1,exceptions,15
hornpipe_mus_eco1,hold_slack_ns,0.009747
hornpipe_mus_eco1,max_delays_ns,17.727
hornpipe_mus_eco1,period_ns,0.909
hornpipe_mus_eco1,power_mw,101.129
hornpipe_mus_eco1,setup_slack_ns,0.009914
hornpipe_mus_eco1,synth_cells,82010
hornpipe_mus_eco1,timed_endpoints,87970
hornpipe_mus_eco1,wire_length_um,959631
hornpipe_mus_eco2,bench_idle_end_ns,4884
hornpipe_mus_eco2,bench_idle_start_ns,2834
hornpipe_mus_eco2,bench_selection_cycles,2150
hornpipe_mus_eco2,bench_turnaround_cycles,17
hornpipe_mus_eco2,cell_area_um2,16131.3
hornpipe_mus_eco2,core_area_um2,45677.2
hornpipe_mus_eco2,die_area_um2,47554.6
hornpipe_mus_eco2,excepted_endpoints,428
hornpipe_mus_eco2,exceptions,15
hornpipe_mus_eco2,hold_slack_ns,0.008386
hornpipe_mus_eco2,max_delays_ns,17.727
hornpipe_mus_eco2,period_ns,0.909
hornpipe_mus_eco2,power_mw,100.315
hornpipe_mus_eco2,setup_slack_ns,0.023226
hornpipe_mus_eco2,synth_cells,82181
hornpipe_mus_eco2,timed_endpoints,88002
hornpipe_mus_eco2,wire_length_um,910367
hornpipe_mus_spares,bench_idle_end_ns,4884
hornpipe_mus_spares,bench_idle_start_ns,2834
hornpipe_mus_spares,bench_selection_cycles,2150
hornpipe_mus_spares,bench_turnaround_cycles,17
hornpipe_mus_spares,cell_area_um2,16227.2
hornpipe_mus_spares,core_area_um2,45677.2
hornpipe_mus_spares,die_area_um2,47554.6
hornpipe_mus_spares,excepted_endpoints,428
hornpipe_mus_spares,exceptions,15
hornpipe_mus_spares,hold_slack_ns,0.009744
hornpipe_mus_spares,max_delays_ns,17.727
hornpipe_mus_spares,period_ns,0.909
hornpipe_mus_spares,power_mw,101.133
hornpipe_mus_spares,setup_slack_ns,0.009336
hornpipe_mus_spares,synth_cells,82010
hornpipe_mus_spares,timed_endpoints,87970
hornpipe_mus_spares,wire_length_um,961864
