# Epoch bank sign-off, speed grade 1 GHz

include = ["signoff/epoch_bank_1ghz.limits.toml", "signoff/epoch_bank.shared.toml"]
design = "designs/epoch_bank_1ghz.json"

[files]
synth = "build/1ghz/epoch_bank/results/1_synth.v"
def = "build/1ghz/epoch_bank/results/6_final.def"
gds = "build/1ghz/epoch_bank/results/6_final.gds"

# The chip floorplan of release 1.2
# The grade builds the level again inside release 1.2's outline, with the
# same port list and pin shapes in the same order, so that the top and the
# chip see the partition unchanged at its edge.
[frozen]
start = "build/epoch_bank/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade keeps release 1.2's chip floorplan: the partition's outline, its port list, each pin's shape and place, and their order along the edge stay as release 1.2 built them, so that the top's channels and the chip's floorplan are unchanged"

# Modes
# The grade's SDC sets the core clock to 1.0 ns and sources the level's own,
# which reads SIGNOFF_MODE for the case analysis and the shift clock.
[[mode]]
name = "func"
sdc = ["constraints/epoch_bank_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/epoch_bank_1ghz.sdc"]
