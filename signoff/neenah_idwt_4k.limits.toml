# NEENAH-IDWT 4K derivative (pictures up to 3840 wide, nine 1024x64 SRAMs, 115 MHz), specification limits, IHP SG13G2
kind = "block"
kit = "ihp-sg13g2"

# cell ceiling, about twice the derivative's estimate of 30,000 synthesized cells (26,651 of release 1.3, 2,839 isolating cells of 1.5, wider counters); size_ratio 1.0 makes sign-off hold the synthesized count to it
cells = 60000

[limits]
ir_drop_pct = 2.5
size_ratio = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# scan shift, both clocks from the tester
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# coefficient stream, west edge
[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 10.0

# raster output, east edge
[[timing.port]]
name = "vid_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_2"
load_ff = 10.0

# APB and interrupt, north edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 10.0

# clocks, resets and test ports
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 10.0

# sustained rate of LANES/2 pixels per clock, within 4% of the input bound: 1,920 cycles a line at 3840 wide and 961 at 1920, at four lanes
[[goal]]
figure = "lane_line_cycles"
value = "bench_line_cycles * bench_lanes"
max = 7987

[[goal]]
figure = "lane_line_cycles_1920"
value = "bench_line_cycles_1920 * bench_lanes"
max = 4000

# 4Kp25 line time at 115 MHz: 5,280 pixel times of 297 MHz (17.78 us), from the workload run, which decodes a 3840-wide frame at full rate
[[goal]]
figure = "bench_line_cycles"
max = 2044

# 1080p60 line time at 115 MHz, from the 1920-wide full-rate run
[[goal]]
figure = "bench_line_cycles_1920"
max = 1703

# outline fixed at RTL freeze: 3:2 die sized for 52% utilization after scan insertion, about 3,251,000 um2 of cells and macros over a 6,252,000 um2 core, about 3,101 x 2,068 um
[[goal]]
figure = "die_area_um2"
min = 6316000
max = 6508000
