# Stepping B0: slot tracker settings over the level's own

# Stepping B0's RTL, from the patched copy that "make b0-src" writes
B0_RTL = build/b0/src/rtl
export VERILOG_FILES = $(B0_RTL)/rou_pkg.sv \
  $(filter-out $(B0_RTL)/rou_pkg.sv,$(wildcard $(B0_RTL)/rou_*.sv)) \
  $(wildcard $(B0_RTL)/tracker_*.sv) $(B0_RTL)/slot_tracker.sv

# Threads, pinned so that the stepping repeats exactly: the two partitions
# are built side by side, each on 6 of the 15 cores
export NUM_CORES = 6

# Floorplan
# The outline and the signal pins are those of release 1.2, since the gates
# and their enables keep the level within its utilization check: the core is
# fixed, the macros follow from it, and the pins are copied from its routed
# layout.
export CORE_SIZE = 104.382 109.080
export PINS_DEF = build/slot_tracker/results/6_final.def
