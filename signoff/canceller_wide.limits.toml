kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.904

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.904
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "dl_*"
modes = ["func"]
input_ns = [0.0, 0.588]

[[timing.port]]
name = "clean_*"
modes = ["func"]
output_ns = [0.0, 0.588]

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[power]
workload = "test=workload"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

[[goal]]
figure = "bench_sample_interval_cycles"
max = 18

[[goal]]
figure = "bench_latency_cycles"
max = 3

[[goal]]
figure = "bench_dropped_samples"
max = 0

[[goal]]
figure = "bench_misaligned_reads"
max = 0

[[goal]]
figure = "die_area_um2"
max = 29002

[[goal]]
figure = "power_mw"
max = 55
