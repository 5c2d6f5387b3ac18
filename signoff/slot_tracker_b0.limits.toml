# Cuyo-ROU slot tracker, stepping B0: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 1.2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.142857
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

# Outline at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 11851.8

# Power at TT on the workload: at most 90% of release 1.2's 25.45 mW
[[goal]]
figure = "power_mw"
max = 22.90
