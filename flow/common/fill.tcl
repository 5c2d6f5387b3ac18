# Partition fill

set ::env(LOAD_DB) $::env(RESULTS_DIR)/5_2_route.odb
source $::env(FLOW_DIR)/common/load.tcl
set results $::env(RESULTS_DIR)

# Fill every gap in the rows
# Only the plain fillers are used. The decap cells carry M1 shapes of their
# own, which can break spacing to wires that are already routed.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write
write_db $results/5_3_fill.odb
puts "fill of $::env(DESIGN_NAME) written to $results/5_3_fill.odb"
