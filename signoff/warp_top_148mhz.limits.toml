kind = "block"
kit = "ihp-sg13g2"
# The 148.5 MHz grade of the top: release 1.3's function, ports, outline and
# planned size, at twice the HD pixel clock.
# Planned size from the frozen RTL at TAPS = 4; the first estimate of
# 17,000 did not allow for the tag unit and the spline evaluator as specified.
cells = 52000

# Crossings are bounded below one core period.
[timing]
max_delay_ns = 6.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.7340
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = ["fs_fill_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["fs_req_*"]
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["pix_ready"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["pix_valid", "pix_data*"]
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["rt_*"]
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_pixels_per_cycle"
min = 0.6

# Outline at RTL freeze: four lanes and the top's strip at 52 % utilization,
# 3,878.88 x 1,549.80 um.
[[goal]]
figure = "die_area_um2"
max = 6012000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 2.475
max = 2.525
