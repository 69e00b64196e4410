kind = "block"
kit = "ihp-sg13g2"
cells = 55000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# functional clock of the HD 60 frames/s grade: 2,112 x 1,125 clocks a frame at 60 frames/s
# is 142.56 MHz, the clock of the 1280x800 block's 120 frames/s grade
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.014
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

# sustained output rate of a 1280x800 image at 120 frames/s, which the grade still takes
[[goal]]
figure = "bench_mpixels_per_s"
min = 122.88

# sustained output rate of a 1920x1080 image at 60 frames/s
[[goal]]
figure = "bench_hd_mpixels_per_s"
min = 124.416

# the HD outline of release 5.0, kept with its pins
[[goal]]
figure = "die_area_um2"
max = 4700000
