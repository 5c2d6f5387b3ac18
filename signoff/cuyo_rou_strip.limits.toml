# Cuyo-ROU top, strip outline (stepping B0's function and partitions): the specification's limits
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

# The next chip floorplan's budgets: raster in and ticket out 50%
[[timing.port]]
name = "raster_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "ticket_*"
modes = ["func"]
output_pct = [0, 50]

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

# Outline: the rectangle of the five partitions in one row, with its
# channels, hub area and retire queue strip
[[goal]]
figure = "die_area_um2"
max = 54000.0

# Power at TT on the workload: stepping B0's 84.16 mW in the L, with 5% for
# the strip's longer top wires
[[goal]]
figure = "power_mw"
max = 88.4
