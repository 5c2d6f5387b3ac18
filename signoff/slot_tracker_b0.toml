# Slot tracker sign-off, stepping B0

include = ["signoff/slot_tracker_b0.limits.toml", "signoff/slot_tracker.shared.toml"]
design = "designs/slot_tracker_b0.json"

# Time-outs
# The rtl check's flattened reading of the tracker writes a netlist of about
# 3.6 GB, which took 574 to 2,078 s in earlier whole runs and ran out of time
# once with other runs beside it.
patience = 6

[files]
synth = "build/b0/slot_tracker/results/1_synth.v"
def = "build/b0/slot_tracker/results/6_final.def"
gds = "build/b0/slot_tracker/results/6_final.gds"

# The chip floorplan of release 1.2
# The gates and their enables keep the tracker within its utilization check,
# so it is built again inside release 1.2's outline with the same pins.
[frozen]
start = "build/slot_tracker/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "stepping B0 keeps the tracker's chip floorplan: its outline, its port list, each pin's shape and place, and their order along the edge stay as release 1.2 built them, since its utilization with the gates stays within the floorplan check"

# Modes
# One SDC serves both modes and reads SIGNOFF_MODE for the period and the case
# analysis on scan_en and test_mode.
[[mode]]
name = "func"
sdc = ["constraints/slot_tracker.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slot_tracker.sdc"]
