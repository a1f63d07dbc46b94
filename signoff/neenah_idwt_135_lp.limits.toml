# NEENAH-IDWT 135 MHz grade, low-power drop-in of the compact outline, specification limits, IHP SG13G2
kind = "block"
kit = "ihp-sg13g2"

# cell ceiling, about twice the first synthesis at four lanes (26,633 cells); size_ratio 1.0 makes sign-off hold the synthesized count to it
cells = 54000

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

# sustained rate of LANES/2 pixels per clock: the input bound at 1920 wide is 961 cycles a line at four lanes, and 4% is allowed for line and component ends
[[goal]]
figure = "lane_line_cycles"
value = "bench_line_cycles * bench_lanes"
max = 4000

# 1080p120 line time of 7.407 us at 135 MHz
[[goal]]
figure = "bench_line_cycles"
max = 1000

# outline of the compact release, kept for a drop-in: 3:2 die of 2,199.84 x 1,466.64 um
[[goal]]
figure = "die_area_um2"
min = 3226000
max = 3227000
