# Slot tracker settings

export DESIGN_NAME = slot_tracker
export VERILOG_FILES = rtl/rou_pkg.sv $(filter-out rtl/rou_pkg.sv,$(wildcard rtl/rou_*.sv)) \
  $(wildcard rtl/tracker_*.sv) rtl/slot_tracker.sv
export SDC_FILE = constraints/slot_tracker.sdc

# Floorplan
# The core is sized from the synthesized area for 54% utilization after
# placement. PLACE_GROWTH is the share of the logic that placement adds, as
# measured on the first placed run. The aspect ratio keeps the core near the
# plan's 100 by 104 um in the north-west quadrant of the L.
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 1.04
export PLACE_GROWTH = 0.04
export TAP_DISTANCE = 25
export MACRO_ROWS_HALO = 2

# Placement
export PLACE_DENSITY = 0.66
export SCAN_CHAINS = 4
export SCAN_PORT_EDGE = bottom
