# Partition placement

set ::env(LOAD_DB) $::env(RESULTS_DIR)/2_floorplan.odb
source $::env(FLOW_DIR)/common/load.tcl
set results $::env(RESULTS_DIR)

# Place once for the scan order
global_placement -density $::env(PLACE_DENSITY)

# Stitch the chains by location
source $::env(FLOW_DIR)/common/scan_stitch.tcl

# Give each tied pin its own tie cell next to it
# The write masks hold hundreds of macro pins at 1, and one shared tie cell
# would need a buffer tree to reach them.
repair_tie_fanout -separation 0.5 [lindex $::env(TIE_LOW) 0]/[lindex $::env(TIE_LOW) 1]
repair_tie_fanout -separation 0.5 [lindex $::env(TIE_HIGH) 0]/[lindex $::env(TIE_HIGH) 1]

# Buffer the ports, now that the scan outputs are driven
buffer_ports
global_connect

# Place again, timing-driven, from the first placement
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)

# Repair slew, capacitance and fanout, which builds the scan enable tree
estimate_parasitics -placement
repair_design
global_connect

# Legalize and repair setup at the slow corner
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Write
estimate_parasitics -placement
report_stage 3_place
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
puts "placement of $::env(DESIGN_NAME) written to $results/3_place.odb"
