# Placed partition report

set ::env(LOAD_DB) $::env(RESULTS_DIR)/3_place.odb
source $::env(FLOW_DIR)/common/load.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement

# Time each sign-off mode at the slow corner
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC_FILE)
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/3_place_${mode}_setup.txt
  puts [format "report: %s setup worst %.1f ps, total %.1f ps" $mode \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]
}

# Count cells by threshold flavour
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
    incr total
  }
}
puts [format "report: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%)" $total \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / max(1, $total)}]]
report_design_area

# Route globally for the congestion
global_route -verbose -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt
puts "report: congestion markers written to $reports/3_place_congestion.rpt"
