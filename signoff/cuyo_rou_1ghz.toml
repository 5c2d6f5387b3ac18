# Cuyo-ROU top sign-off, speed grade 1 GHz

include = ["signoff/cuyo_rou_1ghz.limits.toml", "signoff/cuyo_rou.shared.toml"]
design = "designs/cuyo_rou_1ghz.json"

# The base revision with stepping A1's function, synthesized from A1's RTL
[files]
synth = "build/1ghz/cuyo_rou/results/1_synth.v"
def = "build/1ghz/cuyo_rou/results/6_final.def"
gds = "build/1ghz/cuyo_rou/results/6_final.gds"

# The chip floorplan of release 1.2
# The grade builds the top again in the base revision's L, with the same port
# list and pin shapes in the same order, as A1 of the base revision has them.
[frozen]
start = "build/a1/base/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade keeps release 1.2's chip floorplan: the L outline and its notch, the port list, each pin's shape and place, and their order along the edge stay as the base revision's A1 has them, so that chip integration sees the block unchanged at its edge"

# Modes
# The grade's SDC sets the core clock to 1.0 ns and sources the top's own,
# which reads SIGNOFF_MODE for the case analysis and the other periods.
[[mode]]
name = "func"
sdc = ["constraints/cuyo_rou_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cuyo_rou_1ghz.sdc"]

# Hardened partitions
# The grade's own partitions, each with the views of its own flow, one timing
# view for each corner, and the report of its own sign-off run, which names it
# epoch_bank_1ghz or slot_tracker_1ghz. Simulation takes their RTL.
[[macro]]
name = "epoch_bank"
lef = "build/1ghz/epoch_bank/results/epoch_bank.lef"
gds = "build/1ghz/epoch_bank/results/6_final.gds"
report = "build/signoff/epoch_bank_1ghz/report.json"
lib = { slow = "build/1ghz/epoch_bank/results/epoch_bank_SS.lib", typical = "build/1ghz/epoch_bank/results/epoch_bank_TT.lib", fast = "build/1ghz/epoch_bank/results/epoch_bank_FF.lib" }
model = ["rtl/rou_pkg.sv", "rtl/rou_clock_gate.sv", "rtl/rou_sram_128x64.sv", "rtl/bank_input_queue.sv", "rtl/bank_tables.sv", "rtl/bank_waiters.sv", "rtl/epoch_bank.sv"]

[[macro]]
name = "slot_tracker"
lef = "build/1ghz/slot_tracker/results/slot_tracker.lef"
gds = "build/1ghz/slot_tracker/results/6_final.gds"
report = "build/signoff/slot_tracker_1ghz/report.json"
lib = { slow = "build/1ghz/slot_tracker/results/slot_tracker_SS.lib", typical = "build/1ghz/slot_tracker/results/slot_tracker_TT.lib", fast = "build/1ghz/slot_tracker/results/slot_tracker_FF.lib" }
model = ["rtl/rou_pkg.sv", "rtl/rou_clock_gate.sv", "rtl/rou_sram_128x64.sv", "rtl/tracker_first_set.sv", "rtl/tracker_free_pick.sv", "rtl/tracker_release_pick.sv", "rtl/tracker_slot_decoder.sv", "rtl/tracker_slot_predecode.sv", "rtl/tracker_slot_state.sv", "rtl/tracker_slot_store.sv", "rtl/slot_tracker.sv"]
