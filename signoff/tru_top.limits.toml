# Trigger-and-rebuild unit top limits
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 6.0, fakeram_256x128 = 10.0 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ch*_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["core_clk"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ch*_clk"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["ch*_valid", "ch*_cmd", "ch*_addr", "ch*_data", "ch*_be"]
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = ["trace_valid", "trace_data", "trace_ready"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["trig_out"]
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["reg_*", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_shadow_writes_per_kcycle"
min = 4000

# The outline that the starting utilizations give: partitions at 58%
# (86.04 x 85.86 um each), the center region at 52% of its placeable area
# (189.64 um wide at the 108 um core depth that the ring columns and the band
# under them set), the 5.98 um channels and the end strips: about
# 550.9 x 109.08 um.
[[goal]]
figure = "die_area_um2"
max = 60200
