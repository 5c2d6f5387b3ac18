# Cuyo-ROU top sign-off, stepping A1

include = ["signoff/cuyo_rou.limits.toml", "signoff/cuyo_rou.shared.toml"]
design = "designs/cuyo_rou_a1.json"

# The final netlist is compared with the synthesized A1 RTL.
[files]
synth = "build/a1/synth/1_synth.v"
def = "build/a1/base/results/6_final.def"
gds = "build/a1/base/results/6_final.gds"

# Frozen A0 base layers
# A1 is a metal-only change on the final A0 database, with the new register
# on a spare flop that is already on the clock tree and a scan chain.
[frozen]
start = "build/cuyo_rou/results/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "outline"]
reason = "stepping A1 changes only wires and vias, so that a chip built from the A0 base layers can take it. Every cell of A0 stays in its place, fill included, and the clock tree, the port list, the pin shapes and the outline stay as A0 built them."

# Spare map
# The committed table of spares is the one that the build reads from the
# final database.
[[rebuilt]]
committed = "eco/a1/spares_base.rst"
built = "build/a1/base/reports/spare_table.rst"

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
