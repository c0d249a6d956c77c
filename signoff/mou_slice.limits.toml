kind = "block"
kit = "asap7"
cells = 80000                      # twice the estimate of 40,000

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

# outline frozen at RTL freeze: 86.616 x 152.820 um
[[goal]]
figure = "die_area_um2"
max = 13237
