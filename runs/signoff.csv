name,figure,value
dceg,bench_cycles_per_step,56
dceg,bench_step_latency_cycles,59
dceg,bench_stream_end_ns,20691
dceg,bench_stream_start_ns,18712
dceg,cell_area_um2,3345.24
dceg,core_area_um2,10606.8
dceg,die_area_um2,12614.5
dceg,excepted_endpoints,24
dceg,exceptions,6
dceg,hold_slack_ns,0.006852
dceg,max_delays_ns,1.176
dceg,period_ns,1.176
dceg,power_mw,128.605
dceg,setup_slack_ns,0.129706
dceg,steps_per_us,15.1846
dceg,synth_cells,18953
dceg,timed_endpoints,15804
dceg,wire_length_um,265191
dceg_1g,bench_cycles_per_step,56
dceg_1g,bench_step_latency_cycles,59
dceg_1g,bench_stream_end_ns,17595
dceg_1g,bench_stream_start_ns,15912
dceg_1g,cell_area_um2,3345.24
dceg_1g,core_area_um2,10606.8
dceg_1g,die_area_um2,12614.5
dceg_1g,excepted_endpoints,24
dceg_1g,exceptions,6
dceg_1g,hold_slack_ns,0.006852
dceg_1g,max_delays_ns,1
dceg_1g,period_ns,1
dceg_1g,power_mw,150.901
dceg_1g,setup_slack_ns,0.037378
dceg_1g,steps_per_us,17.8571
dceg_1g,synth_cells,18953
dceg_1g,timed_endpoints,15804
dceg_1g,wire_length_um,265191
dceg_w1c,bench_cycles_per_step,56
dceg_w1c,bench_step_latency_cycles,59
dceg_w1c,bench_stream_end_ns,20691
dceg_w1c,bench_stream_start_ns,18712
dceg_w1c,cell_area_um2,3361.86
dceg_w1c,core_area_um2,10606.8
dceg_w1c,die_area_um2,12614.5
dceg_w1c,excepted_endpoints,24
dceg_w1c,exceptions,6
dceg_w1c,hold_slack_ns,0.007446
dceg_w1c,max_delays_ns,1.176
dceg_w1c,period_ns,1.176
dceg_w1c,power_mw,128.584
dceg_w1c,setup_slack_ns,0.148202
dceg_w1c,steps_per_us,15.1846
dceg_w1c,synth_cells,18789
dceg_w1c,timed_endpoints,15798
dceg_w1c,wire_length_um,269878
dceg_w1c_1g,bench_cycles_per_step,56
dceg_w1c_1g,bench_step_latency_cycles,59
dceg_w1c_1g,bench_stream_end_ns,17595
dceg_w1c_1g,bench_stream_start_ns,15912
dceg_w1c_1g,cell_area_um2,3361.86
dceg_w1c_1g,core_area_um2,10606.8
dceg_w1c_1g,die_area_um2,12614.5
dceg_w1c_1g,excepted_endpoints,24
dceg_w1c_1g,exceptions,6
dceg_w1c_1g,hold_slack_ns,0.007446
dceg_w1c_1g,max_delays_ns,1
dceg_w1c_1g,period_ns,1
dceg_w1c_1g,power_mw,150.879
dceg_w1c_1g,setup_slack_ns,0.042093
dceg_w1c_1g,steps_per_us,17.8571
dceg_w1c_1g,synth_cells,18789
dceg_w1c_1g,timed_endpoints,15798
dceg_w1c_1g,wire_length_um,269878
