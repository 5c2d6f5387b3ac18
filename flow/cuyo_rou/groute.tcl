# Top global route

set ::env(LOAD_DB) $::env(RESULTS_DIR)/4_cts.odb
set ::env(TIMING_CORNERS) {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/clocks.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Route globally
# A route with overflow stops the stage, since detailed routing would then
# leave shorts and spend its time on them.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -verbose -congestion_report_file $reports/5_1_groute_congestion.rpt
estimate_parasitics -global_routing
puts [format "5_1_groute: before repair, setup worst %.1f ps, hold worst %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair limits, setup at the slow corner and hold at the fast one
global_route -start_incremental
repair_design
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/5_1_groute_congestion_repaired.rpt

# Report
estimate_parasitics -global_routing
report_partition_clocks 5_1_groute
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_groute_limits.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/5_1_groute_hold.txt
puts [format "5_1_groute: hold worst %.1f ps, total %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_stage 5_1_groute

# Write
write_db $results/5_1_groute.odb
write_def $results/5_1_groute.def
puts "global route of $::env(DESIGN_NAME) written to $results/5_1_groute.odb"
