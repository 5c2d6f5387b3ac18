# Final database of stepping A1

set ::env(LOAD_DB) $::env(RESULTS_DIR)/6_final.odb
set ::env(TIMING_CORNERS) {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
foreach sdc $::env(A1_EXTRA_SDC) {
  read_sdc $sdc
}
source $::env(FLOW_DIR)/cuyo_rou/clocks.tcl
source eco/a1/points.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Check the wires and the antennas
detailed_route -check_only -output_drc $reports/6_final_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER)
check_antennas -report_file $reports/a1_antennas.txt
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $results/6_final.v

# Extract and time at the slow and fast corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_partition_clocks 6_final
report_points final
report_checks -path_delay max -through [get_nets a1_*] -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/a1_paths_setup.txt
report_checks -path_delay min -through [get_nets a1_*] -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/a1_paths_hold.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
  > $reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits.txt
puts [format "6_final: hold worst %.1f ps, total %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_stage 6_final
puts "A1 database of $::env(DESIGN_NAME) written to $results/6_final.odb"
