# Top clock tree

set ::env(LOAD_DB) $::env(RESULTS_DIR)/3_place.odb
set ::env(TIMING_CORNERS) {slow fast}
source $::env(FLOW_DIR)/common/load.tcl
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/clocks.tcl

# Build the trees of clk and s_axi_aclk
# The partitions' clock pins are sinks of the clk tree beside the top's
# registers. The builder reads each partition's own insertion delay from its
# timing view and feeds its pin that much earlier.
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
set cts_args [list -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_SINK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_SINK_CLUSTER_DIAMETER) -balance_levels]
tool_hook cts
clock_tree_synthesis {*}$cts_args
global_connect

# Read the constraints again, so that port budgets count from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Report the clock arrivals
report_partition_clocks 4_cts
report_clock_latency -clock {clk s_axi_aclk} > $reports/4_cts_latency.txt
report_clock_skew > $reports/4_cts_skew.txt

# Repair setup at the slow corner and hold at the fast one
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
global_connect

# Report the tree and the paths
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/4_cts_hold.txt
puts [format "4_cts: hold worst %.1f ps, total %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_stage 4_cts

# Write
write_db $results/4_cts.odb
write_def $results/4_cts.def
write_verilog $results/4_cts.v
puts "clock tree of $::env(DESIGN_NAME) written to $results/4_cts.odb"
