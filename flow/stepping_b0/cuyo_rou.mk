# Stepping B0: top settings over the top's own

# Stepping A1's top RTL with B0's patch, from the copy that "make b0-src"
# writes
B0_RTL = build/b0/src/rtl
export VERILOG_FILES = $(B0_RTL)/rou_pkg.sv \
  $(filter-out $(B0_RTL)/rou_pkg.sv,$(wildcard $(B0_RTL)/rou_*.sv)) \
  $(wildcard $(B0_RTL)/top_*.sv) $(B0_RTL)/cuyo_rou.sv

# B0's own partitions, from their views
PARTITION_DIR = build/b0

# Threads, pinned so that the stepping repeats exactly
export NUM_CORES = 8

# Floorplan
# The L is rebuilt around the smaller banks by the top's own floorplan, with
# the same channels, and the pins are placed by the top's own script on the
# same edges, each edge in the order of the base revision's A1. The south
# edge keeps the places of B0's released pin table.
export PIN_ORDER_TABLE = doc/pins/cuyo_rou_b0.rst
