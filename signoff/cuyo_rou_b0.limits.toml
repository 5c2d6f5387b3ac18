# Cuyo-ROU top, stepping B0: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.142857
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "s_axi_aclk"
modes = ["func"]
period_ns = 2.285714
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

[[timing.port]]
name = "raster_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "ticket_*"
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = "retire_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "release_*"
modes = ["func"]
output_pct = [0, 45]

[[timing.port]]
name = ["s_axi_aw*", "s_axi_w*", "s_axi_b*", "s_axi_ar*", "s_axi_r*"]
modes = ["func"]
input_ns = [0.0, 0.914]
output_ns = [0.0, 0.914]

[[goal]]
figure = "bench_stamps_in_per_kcycle"
min = 1000

[[goal]]
figure = "bench_stamps_retired_per_kcycle"
min = 1000

# Outline: the bounding box of the L at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 72650.0

# Power at TT on the workload: at most 90% of release 1.2's 107.45 mW
[[goal]]
figure = "power_mw"
max = 96.70
