# IQC block limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# ceiling, twice the planned 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 3

# crossings and asynchronous inputs are bounded by one core period
[timing]
max_delay_ns = 7.30

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.30
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# decimators, west
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# FFT buffers, east
[[timing.port]]
name = "fft_*"
modes = ["func"]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

# symbol memory, north, far side of the die
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

# pilot tracker, south, far side of the die
[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

# APB, south, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

# signals to Metal5, grid to TopMetal1, TopMetal2 left to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# sustained workload: output samples per 1000 cycles, all branches together
[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

# worst cycles from dec_valid presented to fft_valid presented
[[goal]]
figure = "bench_latency_cycles"
max = 13

# frozen outline at the 46% starting utilization: 1631.52 x 1636.74 um die
[[goal]]
figure = "die_area_um2"
max = 2670375
