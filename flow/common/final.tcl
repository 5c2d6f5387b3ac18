# Partition final database and reports

set ::env(LOAD_DB) $::env(RESULTS_DIR)/5_3_fill.odb
set ::env(TIMING_CORNERS) {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Write the layout before extraction
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $results/6_final.v

# Check the wires and the antennas
tool_hook final
check_antennas -report_file $reports/6_final_antennas.txt
check_placement

# Extract and time at the slow and fast corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
  > $reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits.txt
report_clock_skew > $reports/6_final_skew.txt
report_clock_latency > $reports/6_final_latency.txt
puts [format "6_final: hold worst %.1f ps, total %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_stage 6_final

# Count cells by threshold flavour and measure the wires
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
    incr total
  }
}
set wire 0
foreach net [$block getNets] {
  set net_wire [$net getWire]
  if {![$net isSpecial] && $net_wire ne "NULL"} {
    incr wire [$net_wire getLength]
  }
}
puts [format "6_final: %d cells, SLVT %d (%.1f%%), signal wire %.0f um" $total [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / max(1, $total)}] [expr {$wire / double([$block getDbUnitsPerMicron])}]]
report_design_area
puts "final database of $::env(DESIGN_NAME) written to $results/6_final.odb"
