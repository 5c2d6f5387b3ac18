# Stepping B0: epoch bank settings over the level's own

# Stepping B0's RTL, from the patched copy that "make b0-src" writes
B0_RTL = build/b0/src/rtl
export VERILOG_FILES = $(B0_RTL)/rou_pkg.sv \
  $(filter-out $(B0_RTL)/rou_pkg.sv,$(wildcard $(B0_RTL)/rou_*.sv)) \
  $(wildcard $(B0_RTL)/bank_*.sv) $(B0_RTL)/epoch_bank.sv

# Threads, pinned so that the stepping repeats exactly: the two partitions
# are built side by side, each on 6 of the 15 cores
export NUM_CORES = 6

# Floorplan
# Gating removes the waiter payload's hold multiplexers, so the outline is
# derived again from this synthesis at the level's own 50%, and the pins are
# placed by the level's own script on the same edges in the same order.
