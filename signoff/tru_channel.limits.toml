# Channel partition limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["ch_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ch_clk"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["core_clk"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# The outline that the starting utilization of 58% gives: about 86.04 x 85.86 um.
[[goal]]
figure = "die_area_um2"
max = 7400
