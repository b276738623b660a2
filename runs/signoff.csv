name,figure,value
canceller,bench_dropped_samples,0
canceller,bench_latency_cycles,2
canceller,bench_residual_after_dbfs,-58.8
canceller,bench_residual_before_dbfs,-31.4
canceller,bench_sample_interval_cycles,18
canceller,bench_solver_row_cycles,829
canceller,bench_write_to_use_ns,37.5
canceller,cell_area_um2,11711.3
canceller,core_area_um2,27970.9
canceller,die_area_um2,29002
canceller,excepted_endpoints,4514
canceller,exceptions,16
canceller,hold_slack_ns,0.010054
canceller,max_delays_ns,0.904
canceller,period_ns,0.904
canceller,power_mw,75.6255
canceller,setup_slack_ns,0.02435
canceller,synth_cells,59454
canceller,timed_endpoints,58340
canceller,wire_length_um,380364
