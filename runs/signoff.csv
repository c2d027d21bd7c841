name,figure,value
cc_engine,bench_acks_per_cycle,1
cc_engine,bench_cycles,3768
cc_engine,bench_latency_cycles,19
cc_engine,cell_area_um2,7990.85
cc_engine,core_area_um2,14493.7
cc_engine,die_area_um2,25992
cc_engine,excepted_endpoints,0
cc_engine,exceptions,2
cc_engine,hold_slack_ns,0.003396
cc_engine,period_ns,0.941176
cc_engine,power_mw,94.6523
cc_engine,setup_slack_ns,0.036357
cc_engine,synth_cells,43222
cc_engine,timed_endpoints,46926
cc_engine,wire_length_um,337777
cc_engine_7bank,bench_acks_per_cycle,1
cc_engine_7bank,bench_cycles,3768
cc_engine_7bank,bench_latency_cycles,19
cc_engine_7bank,cell_area_um2,8426.35
cc_engine_7bank,core_area_um2,26747.9
cc_engine_7bank,die_area_um2,28846.1
cc_engine_7bank,excepted_endpoints,0
cc_engine_7bank,exceptions,2
cc_engine_7bank,hold_slack_ns,0.007685
cc_engine_7bank,period_ns,0.941176
cc_engine_7bank,power_mw,107.144
cc_engine_7bank,setup_slack_ns,0.026501
cc_engine_7bank,synth_cells,44911
cc_engine_7bank,timed_endpoints,49412
cc_engine_7bank,wire_length_um,384026
cc_engine_drop,bench_acks_per_cycle,1
cc_engine_drop,bench_cycles,4552
cc_engine_drop,bench_latency_cycles,19
cc_engine_drop,cell_area_um2,8390.54
cc_engine_drop,core_area_um2,14493.7
cc_engine_drop,die_area_um2,25992
cc_engine_drop,excepted_endpoints,0
cc_engine_drop,exceptions,2
cc_engine_drop,hold_slack_ns,0.001737
cc_engine_drop,period_ns,0.941176
cc_engine_drop,power_mw,94.3137
cc_engine_drop,setup_slack_ns,0.03758
cc_engine_drop,synth_cells,45105
cc_engine_drop,timed_endpoints,49760
cc_engine_drop,wire_length_um,357062
cc_engine_drop_fast,bench_acks_per_cycle,1
cc_engine_drop_fast,bench_cycles,4552
cc_engine_drop_fast,bench_latency_cycles,19
cc_engine_drop_fast,cell_area_um2,8454.97
cc_engine_drop_fast,core_area_um2,14493.7
cc_engine_drop_fast,die_area_um2,25992
cc_engine_drop_fast,excepted_endpoints,0
cc_engine_drop_fast,exceptions,2
cc_engine_drop_fast,hold_slack_ns,0.007249
cc_engine_drop_fast,period_ns,0.888889
cc_engine_drop_fast,power_mw,99.8855
cc_engine_drop_fast,setup_slack_ns,0.026861
cc_engine_drop_fast,synth_cells,45372
cc_engine_drop_fast,timed_endpoints,49760
cc_engine_drop_fast,wire_length_um,352974
cc_engine_fast,bench_acks_per_cycle,1
cc_engine_fast,bench_cycles,3768
cc_engine_fast,bench_latency_cycles,19
cc_engine_fast,cell_area_um2,8106.71
cc_engine_fast,core_area_um2,14493.7
cc_engine_fast,die_area_um2,25992
cc_engine_fast,excepted_endpoints,0
cc_engine_fast,exceptions,2
cc_engine_fast,hold_slack_ns,0.005948
cc_engine_fast,period_ns,0.888889
cc_engine_fast,power_mw,100.752
cc_engine_fast,setup_slack_ns,0.035124
cc_engine_fast,synth_cells,43781
cc_engine_fast,timed_endpoints,46926
cc_engine_fast,wire_length_um,341746
cc_engine_rehearsal,bench_acks_per_cycle,1
cc_engine_rehearsal,bench_cycles,4552
cc_engine_rehearsal,bench_latency_cycles,19
cc_engine_rehearsal,cell_area_um2,8390.54
cc_engine_rehearsal,core_area_um2,14493.7
cc_engine_rehearsal,die_area_um2,25992
cc_engine_rehearsal,excepted_endpoints,0
cc_engine_rehearsal,exceptions,2
cc_engine_rehearsal,hold_slack_ns,0.00165
cc_engine_rehearsal,period_ns,0.941176
cc_engine_rehearsal,power_mw,94.3195
cc_engine_rehearsal,setup_slack_ns,0.036656
cc_engine_rehearsal,synth_cells,44680
cc_engine_rehearsal,timed_endpoints,49768
cc_engine_rehearsal,wire_length_um,357994
cc_engine_wide,bench_acks_per_cycle,1
cc_engine_wide,bench_cycles,3768
cc_engine_wide,bench_latency_cycles,19
cc_engine_wide,cell_area_um2,8125.33
cc_engine_wide,core_area_um2,24397.7
cc_engine_wide,die_area_um2,25992
cc_engine_wide,excepted_endpoints,0
cc_engine_wide,exceptions,2
cc_engine_wide,hold_slack_ns,0.006519
cc_engine_wide,period_ns,0.941176
cc_engine_wide,power_mw,77.2384
cc_engine_wide,setup_slack_ns,0.054542
cc_engine_wide,synth_cells,43237
cc_engine_wide,timed_endpoints,46854
cc_engine_wide,wire_length_um,392587
