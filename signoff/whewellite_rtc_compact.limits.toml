# Whewellite-RTC compact derivative sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 2                    # static drop per rail

[routing]
top_layer = "M7"                   # M8 and M9 carry the top grid

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeregfile_64x64 = 0.8

[timing]
max_delay_ns = 1.0                 # Gray pointer buses: one core period

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func120", "func90"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pix_120"
modes = ["func120", "func90"]
period_ns = 3.367
uncertainty_ns = [0.008, 0.101]

[[timing.clock]]
name = "pix_90"
modes = ["func120", "func90"]
period_ns = 4.4893
uncertainty_ns = [0.008, 0.135]

[[timing.clock]]
name = "ring_clk"
modes = ["func120", "func90"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.600]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets
[[timing.port]]
name = "axi_*"
modes = ["func120", "func90"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "pixin_*"
modes = ["func120", "func90"]
input_pct = [0, 45]

[[timing.port]]
name = "pixout_*"
modes = ["func120", "func90"]
output_pct = [0, 40]

[[timing.port]]
name = "ring_in_*"
modes = ["func120", "func90"]
input_pct = [0, 50]

[[timing.port]]
name = "ring_out_*"
modes = ["func120", "func90"]
output_pct = [0, 50]

[[timing.port]]
name = "fs_*"
modes = ["func120", "func90"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Throughput at 120 Hz: matched output pixels per microsecond of active time
[[goal]]
figure = "bench_mpixels_per_s"
min = 594

# Area recovery: the same function on at most 80% of release 1.0's die
# (35,944 um2), 1.5:1, long side north
[[goal]]
figure = "die_area_um2"
max = 28755
