kind = "block"
kit = "asap7"
cells = 156000                     # twice the estimate of 78,000 at 56 entries

[limits]
ir_drop_pct = 1.5                  # slice share of 3% per rail

[routing]
top_layer = "M5"

[power]
macro_mw = { fakeregfile_64x64 = 3.0 }   # each sram at 3 mW

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.952                  # 1.05 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0                   # scan shift
uncertainty_ns = [0.008, 0.030]

# the full-rate configuration
[[goal]]
figure = "bench_ot_entries"
min = 56
max = 56
