# Cuyo-ROU top settings

export DESIGN_NAME = cuyo_rou
export NUM_CORES = 4
export VERILOG_FILES = rtl/rou_pkg.sv $(filter-out rtl/rou_pkg.sv,$(wildcard rtl/rou_*.sv)) \
  $(wildcard rtl/top_*.sv) rtl/cuyo_rou.sv
export SDC_FILE = constraints/cuyo_rou.sdc

# Partition views
# Each partition enters the top as a block, from its LEF abstract and one
# Liberty view for each corner, written by its own flow.
PARTITIONS = epoch_bank slot_tracker
PARTITION_DIR ?= build
export PARTITION_LEFS ?= $(foreach part,$(PARTITIONS),$(PARTITION_DIR)/$(part)/results/$(part).lef)
PARTITION_SLOW_LIBS ?= $(foreach part,$(PARTITIONS),$(PARTITION_DIR)/$(part)/results/$(part)_SS.lib)
PARTITION_TYPICAL_LIBS ?= $(foreach part,$(PARTITIONS),$(PARTITION_DIR)/$(part)/results/$(part)_TT.lib)
PARTITION_FAST_LIBS ?= $(foreach part,$(PARTITIONS),$(PARTITION_DIR)/$(part)/results/$(part)_FF.lib)
export MACRO_LEFS += $(PARTITION_LEFS)
# Synthesis is redone when a partition's abstract or slow view changes
SYNTH_VIEW_FILES = $(PARTITION_LEFS) $(PARTITION_SLOW_LIBS)
export SLOW_LIB_FILES += $(PARTITION_SLOW_LIBS)
export TYPICAL_LIB_FILES += $(PARTITION_TYPICAL_LIBS)
export FAST_LIB_FILES += $(PARTITION_FAST_LIBS)

# Cell choice
# The reset synchronizers are cleared asynchronously, so the top alone needs
# DFFASRHQNx1. Having no scan twin, it stays off the chains.
export DONT_USE_CELLS := $(filter-out DFFASRHQN*,$(DONT_USE_CELLS))

# Floorplan
# The partitions keep their own outlines, and these are the top's own widths.
# Each partition stands on a site, an even row and the top's tracks, and the
# channels are the widest that this allows up to the widths below, which
# keeps both within the 12 um of a plain channel. The west strip holds the
# retire queue and its spares. The hub holds the ingress, the join and the
# register file. The top places about 800 um2 of cells, which take about
# 1,450 um2 at the placement density, and a hub of 24 um beside the tracker's
# 112 um gives 2,700 um2, which leaves room for the clock tree, hold buffers
# and the ECO. The notch then takes 24% of the bounding box.
export DIE_MARGIN = 1.08
export CENTRE_CHANNEL = 11.88
export HORIZONTAL_CHANNEL = 11.88
export WEST_STRIP = 8.0
export HUB_WIDTH = 24.0
export PARTITION_HALO = 1.0
export NOTCH_PIN_SETBACK = 0.1

# The register bus and scan pins keep the order of the released pin table
export PIN_ORDER_TABLE = doc/pins/cuyo_rou.rst
export TAP_DISTANCE = 25

# Routing layers
# The partitions' abstracts block M1 to M6 over their outlines, so above them
# the top routes on M7 alone.
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export SCAN_PORT_EDGE = bottom
export SCAN_NO_END = *.stage1*
