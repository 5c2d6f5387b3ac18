# Slot tracker sign-off

include = ["signoff/slot_tracker.limits.toml", "signoff/slot_tracker.shared.toml"]
design = "designs/slot_tracker.json"

# Time-outs
# The rtl check's flattened reading of the tracker writes a netlist of about
# 3.6 GB, which took 574 to 2,078 s in earlier whole runs and ran out of time
# once with other runs beside it.
patience = 6

[files]
synth = "build/slot_tracker/results/1_synth.v"
def = "build/slot_tracker/results/6_final.def"
gds = "build/slot_tracker/results/6_final.gds"

# Modes
# One SDC serves both modes and reads SIGNOFF_MODE for the period and the case
# analysis on scan_en and test_mode.
[[mode]]
name = "func"
sdc = ["constraints/slot_tracker.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slot_tracker.sdc"]
