name,figure,value
canceller,bench_dropped_samples,0
canceller,bench_latency_cycles,2
canceller,bench_misaligned_reads,0
canceller,bench_residual_after_dbfs,-58.8
canceller,bench_residual_before_dbfs,-31.4
canceller,bench_sample_interval_cycles,18
canceller,bench_solver_row_cycles,829
canceller,bench_write_to_use_ns,37.1
canceller,cell_area_um2,12244.5
canceller,core_area_um2,27970.9
canceller,die_area_um2,29002
canceller,excepted_endpoints,4524
canceller,exceptions,16
canceller,hold_slack_ns,0.005735
canceller,max_delays_ns,0.904
canceller,period_ns,0.904
canceller,power_mw,36.9664
canceller,setup_slack_ns,0.027236
canceller,synth_cells,58159
canceller,timed_endpoints,58958
canceller,wire_length_um,385491
canceller_wide,bench_dropped_samples,0
canceller_wide,bench_latency_cycles,2
canceller_wide,bench_misaligned_reads,0
canceller_wide,bench_residual_after_dbfs,-58.8
canceller_wide,bench_residual_before_dbfs,-31.4
canceller_wide,bench_sample_interval_cycles,18
canceller_wide,bench_solver_row_cycles,829
canceller_wide,bench_write_to_use_ns,37.1
canceller_wide,cell_area_um2,12119.5
canceller_wide,core_area_um2,26744.7
canceller_wide,die_area_um2,29002
canceller_wide,excepted_endpoints,4524
canceller_wide,exceptions,16
canceller_wide,hold_slack_ns,0.010652
canceller_wide,max_delays_ns,0.904
canceller_wide,period_ns,0.904
canceller_wide,power_mw,36.8121
canceller_wide,setup_slack_ns,0.028253
canceller_wide,synth_cells,58159
canceller_wide,timed_endpoints,58958
canceller_wide,wire_length_um,390664
