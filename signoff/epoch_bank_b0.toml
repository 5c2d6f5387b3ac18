# Epoch bank sign-off, stepping B0

include = ["signoff/epoch_bank_b0.limits.toml", "signoff/epoch_bank.shared.toml"]
design = "designs/epoch_bank_b0.json"

[files]
synth = "build/b0/epoch_bank/results/1_synth.v"
def = "build/b0/epoch_bank/results/6_final.def"
gds = "build/b0/epoch_bank/results/6_final.gds"

# The chip's view of release 1.2
# Gating removes the waiter payload's hold multiplexers, which takes the bank
# below its utilization check, so its outline is derived again at 50% and its
# pins are placed again on the new edges. The port list and the order of the
# pins along each edge stay as release 1.2 has them.
[frozen]
start = "build/epoch_bank/results/6_final.def"
keep = ["ports", "pin_order"]
reason = "stepping B0 keeps the chip's view of the bank: its port list, and each pin on the same edge in the same order as release 1.2. The outline and the pin places change, because gating removes the waiter payload's hold multiplexers and the outline is derived again at the level's 50% utilization, never padded"

# Modes
# One SDC serves both modes and reads SIGNOFF_MODE for the period and the case
# analysis on scan_en and test_mode.
[[mode]]
name = "func"
sdc = ["constraints/epoch_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/epoch_bank.sdc"]
