kind = "block"
kit = "asap7"
cells = 60000                      # twice the estimate of 30,000

[limits]
ir_drop_pct = 1.5                  # top share of 3% per rail

[routing]
top_layer = "M7"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.952                  # 1.05 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 2.857                  # 350 MHz
uncertainty_ns = [0.008, 0.085]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0                   # scan shift
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_fab"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.085]

[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 0.380]            # array lanes
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.475]            # cache links
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 12.0

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.3]
output_ns = [0.0, 1.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6.0

# two operations per cycle per slice from 56 entries, entries/28 below
[[goal]]
figure = "throughput_of_target"
value = "bench_ops_per_kcycle_per_slice / (1000 * min(2, bench_ot_entries / 28))"
min = 0.99

# return in one slice to dependent issue in another
[[goal]]
figure = "bench_cross_slice_latency_cycles"
max = 10

# the full-rate configuration
[[goal]]
figure = "bench_ot_entries"
min = 56
max = 56
