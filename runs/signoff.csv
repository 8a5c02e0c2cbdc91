name,figure,value
dceg,bench_cycles_per_step,56
dceg,bench_step_latency_cycles,59
dceg,bench_stream_end_ns,20684
dceg,bench_stream_start_ns,18705
dceg,cell_area_um2,3236.61
dceg,core_area_um2,10606.8
dceg,die_area_um2,12614.5
dceg,excepted_endpoints,24
dceg,exceptions,6
dceg,hold_slack_ns,0.006898
dceg,max_delays_ns,1.176
dceg,period_ns,1.176
dceg,power_mw,128.415
dceg,setup_slack_ns,0.106397
dceg,steps_per_us,15.1846
dceg,synth_cells,18699
dceg,timed_endpoints,15646
dceg,wire_length_um,245943
dceg_irq,bench_cycles_per_step,56
dceg_irq,bench_step_latency_cycles,59
dceg_irq,bench_stream_end_ns,20691
dceg_irq,bench_stream_start_ns,18712
dceg_irq,cell_area_um2,3241.21
dceg_irq,core_area_um2,10606.8
dceg_irq,die_area_um2,12614.5
dceg_irq,excepted_endpoints,24
dceg_irq,exceptions,6
dceg_irq,hold_slack_ns,0.007433
dceg_irq,max_delays_ns,1.176
dceg_irq,period_ns,1.176
dceg_irq,power_mw,128.42
dceg_irq,setup_slack_ns,0.106397
dceg_irq,steps_per_us,15.1846
dceg_irq,synth_cells,18882
dceg_irq,timed_endpoints,15668
dceg_irq,wire_length_um,246302
