name,figure,value
canceller,bench_dropped_samples,0
canceller,bench_latency_cycles,2
canceller,bench_misaligned_reads,0
canceller,bench_residual_after_dbfs,-58.8
canceller,bench_residual_before_dbfs,-31.4
canceller,bench_sample_interval_cycles,18
canceller,bench_solver_row_cycles,829
canceller,bench_write_to_use_ns,37.1
canceller,cell_area_um2,12240.6
canceller,core_area_um2,27970.9
canceller,die_area_um2,29002
canceller,excepted_endpoints,4522
canceller,exceptions,16
canceller,hold_slack_ns,0.01153
canceller,max_delays_ns,0.904
canceller,period_ns,0.904
canceller,power_mw,37.5644
canceller,setup_slack_ns,0.024413
canceller,synth_cells,58116
canceller,timed_endpoints,58954
canceller,wire_length_um,384018
canceller_eco2,bench_dropped_samples,0
canceller_eco2,bench_latency_cycles,2
canceller_eco2,bench_misaligned_reads,0
canceller_eco2,bench_residual_after_dbfs,-58.8
canceller_eco2,bench_residual_before_dbfs,-31.4
canceller_eco2,bench_sample_interval_cycles,18
canceller_eco2,bench_solver_row_cycles,829
canceller_eco2,bench_write_to_use_ns,37.1
canceller_eco2,cell_area_um2,12240.6
canceller_eco2,core_area_um2,27970.9
canceller_eco2,die_area_um2,29002
canceller_eco2,excepted_endpoints,4524
canceller_eco2,exceptions,16
canceller_eco2,hold_slack_ns,0.01153
canceller_eco2,max_delays_ns,0.904
canceller_eco2,period_ns,0.904
canceller_eco2,power_mw,37.5664
canceller_eco2,setup_slack_ns,0.024408
canceller_eco2,synth_cells,58159
canceller_eco2,timed_endpoints,58958
canceller_eco2,wire_length_um,384053
