# Speed grade 1 GHz: epoch bank settings over the level's own

# The core clock is 1.0 ns in the layout mode and in func.
export SDC_FILE = constraints/epoch_bank_1ghz.sdc

# Threads, pinned so that the grade repeats exactly: the two partitions are
# built side by side, each on 6 of the 15 cores
export NUM_CORES = 6

# Threshold flavours
# SLVT joins RVT and LVT in synthesis and in every repair, which choose each
# cell's flavour by its slack. RVT stays first, for taps, ties and fill.
VT_FLAVORS = RVT LVT SLVT

# Floorplan
# The outline, the macros and the pins are those of release 1.2: its core,
# sized there for 50% utilization, is fixed here, the macros follow from the
# core as there, and the signal pins are copied from its routed layout.
export CORE_SIZE = 68.688 117.180
export PINS_DEF = build/epoch_bank/results/6_final.def
