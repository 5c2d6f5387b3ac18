# Cuyo-ROU top sign-off

include = ["signoff/cuyo_rou.limits.toml", "signoff/cuyo_rou.shared.toml"]
design = "designs/cuyo_rou.json"

[files]
synth = "build/cuyo_rou/results/1_synth.v"
def = "build/cuyo_rou/results/6_final.def"
gds = "build/cuyo_rou/results/6_final.gds"

# Modes
# One SDC serves both modes and reads SIGNOFF_MODE for the periods and the
# case analysis on scan_en and test_mode.
[[mode]]
name = "func"
sdc = ["constraints/cuyo_rou.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cuyo_rou.sdc"]

# Hardened partitions
# Each partition's views come from its own flow, one timing view for each
# corner. Simulation takes their RTL.
[[macro]]
name = "epoch_bank"
lef = "build/epoch_bank/results/epoch_bank.lef"
gds = "build/epoch_bank/results/6_final.gds"
lib = { slow = "build/epoch_bank/results/epoch_bank_SS.lib", typical = "build/epoch_bank/results/epoch_bank_TT.lib", fast = "build/epoch_bank/results/epoch_bank_FF.lib" }
model = ["rtl/rou_pkg.sv", "rtl/rou_clock_gate.sv", "rtl/rou_sram_128x64.sv", "rtl/bank_input_queue.sv", "rtl/bank_tables.sv", "rtl/bank_waiters.sv", "rtl/epoch_bank.sv"]

[[macro]]
name = "slot_tracker"
lef = "build/slot_tracker/results/slot_tracker.lef"
gds = "build/slot_tracker/results/6_final.gds"
lib = { slow = "build/slot_tracker/results/slot_tracker_SS.lib", typical = "build/slot_tracker/results/slot_tracker_TT.lib", fast = "build/slot_tracker/results/slot_tracker_FF.lib" }
model = ["rtl/rou_pkg.sv", "rtl/rou_clock_gate.sv", "rtl/rou_sram_128x64.sv", "rtl/tracker_first_set.sv", "rtl/tracker_free_pick.sv", "rtl/tracker_release_pick.sv", "rtl/tracker_slot_decoder.sv", "rtl/tracker_slot_predecode.sv", "rtl/tracker_slot_state.sv", "rtl/tracker_slot_store.sv", "rtl/slot_tracker.sv"]
