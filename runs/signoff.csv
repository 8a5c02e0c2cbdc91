name,figure,value
dceg,bench_cycles_per_step,68
dceg,bench_step_latency_cycles,71
dceg,bench_stream_end_ns,20585
dceg,bench_stream_start_ns,18183
dceg,cell_area_um2,2655.25
dceg,core_area_um2,9593.17
dceg,die_area_um2,11586.5
dceg,excepted_endpoints,24
dceg,exceptions,6
dceg,hold_slack_ns,0.007034
dceg,max_delays_ns,1.176
dceg,period_ns,1.176
dceg,power_mw,103.074
dceg,setup_slack_ns,0.043374
dceg,steps_per_us,12.505
dceg,synth_cells,15004
dceg,timed_endpoints,13962
dceg,wire_length_um,203467
