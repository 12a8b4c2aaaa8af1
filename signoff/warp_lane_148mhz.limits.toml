kind = "block"
kit = "ihp-sg13g2"
# The 148.5 MHz grade of the lane: release 1.3's function and planned size,
# at twice the HD pixel clock.
# Planned size from the frozen RTL at TAPS = 4, the largest accepted.
cells = 12500

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.7340
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"
