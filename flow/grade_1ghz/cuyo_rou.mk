# Speed grade 1 GHz: top settings over the top's own

# The core clock is 1.0 ns in the layout mode and in func.
export SDC_FILE = constraints/cuyo_rou_1ghz.sdc

# Stepping A1's function, from the patched copy of the RTL that
# "make a1-src" writes
GRADE_RTL = build/a1/src/rtl
export VERILOG_FILES = $(GRADE_RTL)/rou_pkg.sv \
  $(filter-out $(GRADE_RTL)/rou_pkg.sv,$(wildcard $(GRADE_RTL)/rou_*.sv)) \
  $(wildcard $(GRADE_RTL)/top_*.sv) $(GRADE_RTL)/cuyo_rou.sv

# The grade's own partitions, from their views
PARTITION_DIR = build/1ghz

# Threads, pinned so that the grade repeats exactly
export NUM_CORES = 8

# Threshold flavours, as in the grade's partitions
VT_FLAVORS = RVT LVT SLVT

# Floorplan
# The L, the partitions' places and the channels follow from the top's own
# settings and the partitions' outlines, which the grade keeps. The pins are
# those of the base revision's A1, copied from its layout.
export PINS_DEF = build/a1/base/results/6_final.def
