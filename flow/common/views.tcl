# Partition views

# Time one corner alone in this session, since with several loaded every
# view would take the slow corner's clock-to-output and hide hold at the top.
set corner $::env(VIEW_CORNER)
set ::env(TIMING_CORNERS) $corner
set ::env(LOAD_DB) $::env(VIEW_SOURCE_DB)
set ::clock_tree_built 1
set ::timing_views 1
source $::env(FLOW_DIR)/common/load.tcl
set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)
estimate_parasitics -placement

# Write the timing model of this corner
set suffix [dict get {slow SS typical TT fast FF} $corner]
write_timing_model -corner $corner -library_name ${design}_$suffix $results/${design}_$suffix.lib
puts "views: $results/${design}_$suffix.lib written"

# Write the abstract once, with every layer in use blocked over the partition
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
  puts "views: $results/$design.lef written"
}
