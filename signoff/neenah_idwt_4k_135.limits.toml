# NEENAH-IDWT 4Kp30 grade of the 4K derivative (pictures up to 3840 wide, nine 1024x64 SRAMs, 135 MHz), specification limits, IHP SG13G2
kind = "block"
kit = "ihp-sg13g2"

# cell ceiling, about twice the 4K derivative's first synthesis (30,828 cells without the macros); size_ratio 1.0 makes sign-off hold the synthesized count to it
cells = 60000

[limits]
ir_drop_pct = 2.5
size_ratio = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
# crossing and reset bounds stay below one core clock period
max_delay_ns = 7.0

# core clock, 135 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.407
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

# 4Kp30 line time at 135 MHz: 4,400 pixel times of 297 MHz (14.815 us), from the workload run, which decodes a 3840-wide frame at full rate
[[goal]]
figure = "bench_line_cycles"
max = 2000

# 1080p120 line time at 135 MHz (7.407 us), from the 1920-wide full-rate run
[[goal]]
figure = "bench_line_cycles_1920"
max = 1000

# outline of the 4K derivative, kept for a drop-in: 3:2 die of 3,101.28 x 2,067.66 um
[[goal]]
figure = "die_area_um2"
min = 6412000
max = 6413000
