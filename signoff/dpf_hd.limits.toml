kind = "block"
kit = "ihp-sg13g2"
cells = 55000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# functional clock: a 1920x1080 image at 50 frames/s in a frame of 2,112 x 1,125 clocks is
# 118.8 MHz, the clock of the 1280x800 block
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.417
uncertainty_ns = [0.05, 0.25]

# scan shift and scan capture run on the tester's clock, 50 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# stream ports: matcher to the west, formatter across the die to the east; in capture the
# chip's test logic drives and observes them with the same budgets
[[timing.port]]
name = ["s_axis_*", "m_axis_*", "frame_error"]
modes = ["func", "capture"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 4.2]

# scan enable switches between shift and capture: the chip's test tree takes 40% of the tester's period
[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["m_axis_*", "frame_error"]
load_ff = 20

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# sustained output rate of a 1280x800 image at 100 frames/s, which the derivative still takes
[[goal]]
figure = "bench_mpixels_per_s"
min = 102.4

# sustained output rate of a 1920x1080 image at 50 frames/s
[[goal]]
figure = "bench_hd_mpixels_per_s"
min = 103.68

# seven 784.48 x 336.46 um and one 784.48 x 191.34 um memories (1,997,752 um2) and about
# 565,000 um2 of scan-swapped cells at 56% starting utilization need a core of about
# 4.58 mm2, a die of about 4.68 mm2 with release 1.0's core margins
[[goal]]
figure = "die_area_um2"
max = 4700000
