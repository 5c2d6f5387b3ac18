# Top detailed route

set ::env(LOAD_DB) $::env(RESULTS_DIR)/5_1_groute.odb
set ::env(TIMING_CORNERS) {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Route in detail, over the partitions on M7 alone
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/5_2_route_drc.rpt -verbose 1]
tool_hook route
detailed_route {*}$route_args
check_antennas -report_file $reports/5_2_route_antennas.txt

# Time on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_2_route.spef
read_spef $results/5_2_route.spef
puts [format "5_2_route: hold worst %.1f ps, total %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_stage 5_2_route

# Write
write_db $results/5_2_route.odb
puts "detailed route of $::env(DESIGN_NAME) written to $results/5_2_route.odb"
