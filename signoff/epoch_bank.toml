# Epoch bank sign-off

include = ["signoff/epoch_bank.limits.toml", "signoff/epoch_bank.shared.toml"]
design = "designs/epoch_bank.json"

[files]
synth = "build/epoch_bank/results/1_synth.v"
def = "build/epoch_bank/results/6_final.def"
gds = "build/epoch_bank/results/6_final.gds"

# Modes
# One SDC serves both modes and reads SIGNOFF_MODE for the period and the case
# analysis on scan_en and test_mode.
[[mode]]
name = "func"
sdc = ["constraints/epoch_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/epoch_bank.sdc"]
