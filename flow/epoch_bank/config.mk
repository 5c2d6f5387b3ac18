# Epoch bank settings

export DESIGN_NAME = epoch_bank
export VERILOG_FILES = rtl/rou_pkg.sv $(filter-out rtl/rou_pkg.sv,$(wildcard rtl/rou_*.sv)) \
  $(wildcard rtl/bank_*.sv) rtl/epoch_bank.sv
export SDC_FILE = constraints/epoch_bank.sdc

# Floorplan
# The core is sized from the synthesized area for 50% utilization after
# placement. PLACE_GROWTH is the share of the logic that placement adds
# (port buffers, the scan enable tree and repair), as measured on the first
# placed run. The aspect ratio keeps the bank narrow (68.7 um at 128 waiters),
# so that four banks and the centre channel span the south arm of the L.
export CORE_UTILIZATION = 50
export CORE_ASPECT_RATIO = 1.70
export PLACE_GROWTH = 0.02
export TAP_DISTANCE = 25
export MACRO_ROWS_HALO = 2

# Placement
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = 2
export SCAN_PORT_EDGE = top
