# Cuyo-ROU top sign-off, stepping B0

include = ["signoff/cuyo_rou_b0.limits.toml", "signoff/cuyo_rou.shared.toml"]
design = "designs/cuyo_rou_b0.json"

# The base revision with stepping B0's RTL, A1's with register clock gating
[files]
synth = "build/b0/cuyo_rou/results/1_synth.v"
def = "build/b0/cuyo_rou/results/6_final.def"
gds = "build/b0/cuyo_rou/results/6_final.gds"

# The chip's view of release 1.2
# The L is rebuilt around B0's smaller banks, so its outline and the pin
# places change. The port list and the order of the pins along each edge stay
# as the base revision's A1 has them.
[frozen]
start = "build/a1/base/results/6_final.def"
keep = ["ports", "pin_order"]
reason = "stepping B0 keeps the chip's view of the top: its port list, and each pin on the same edge in the same order as the base revision's A1. The L's outline and the pin places change, because the L is rebuilt around the smaller B0 banks; its bounding box only shrinks"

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
# B0's own partitions, each with the views of its own flow, one timing view
# for each corner, and the report of its own sign-off run, which names it
# epoch_bank_b0 or slot_tracker_b0. Simulation takes their B0 RTL.
[[macro]]
name = "epoch_bank"
lef = "build/b0/epoch_bank/results/epoch_bank.lef"
gds = "build/b0/epoch_bank/results/6_final.gds"
report = "build/signoff/epoch_bank_b0/report.json"
lib = { slow = "build/b0/epoch_bank/results/epoch_bank_SS.lib", typical = "build/b0/epoch_bank/results/epoch_bank_TT.lib", fast = "build/b0/epoch_bank/results/epoch_bank_FF.lib" }
model = ["build/b0/src/rtl/rou_pkg.sv", "build/b0/src/rtl/rou_clock_gate.sv", "build/b0/src/rtl/rou_sram_128x64.sv", "build/b0/src/rtl/bank_input_queue.sv", "build/b0/src/rtl/bank_tables.sv", "build/b0/src/rtl/bank_waiters.sv", "build/b0/src/rtl/epoch_bank.sv"]

[[macro]]
name = "slot_tracker"
lef = "build/b0/slot_tracker/results/slot_tracker.lef"
gds = "build/b0/slot_tracker/results/6_final.gds"
report = "build/signoff/slot_tracker_b0/report.json"
lib = { slow = "build/b0/slot_tracker/results/slot_tracker_SS.lib", typical = "build/b0/slot_tracker/results/slot_tracker_TT.lib", fast = "build/b0/slot_tracker/results/slot_tracker_FF.lib" }
model = ["build/b0/src/rtl/rou_pkg.sv", "build/b0/src/rtl/rou_clock_gate.sv", "build/b0/src/rtl/rou_sram_128x64.sv", "build/b0/src/rtl/tracker_first_set.sv", "build/b0/src/rtl/tracker_free_pick.sv", "build/b0/src/rtl/tracker_release_pick.sv", "build/b0/src/rtl/tracker_slot_decoder.sv", "build/b0/src/rtl/tracker_slot_predecode.sv", "build/b0/src/rtl/tracker_slot_state.sv", "build/b0/src/rtl/tracker_slot_store.sv", "build/b0/src/rtl/slot_tracker.sv"]
