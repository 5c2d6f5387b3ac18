# Clock-gate enable timing

set stage $::env(GATING_STAGE)
set ::env(LOAD_DB) $::env(RESULTS_DIR)/$stage.odb
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
source $::env(FLOW_DIR)/common/load.tcl
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)

# Take extracted wires where the stage has them
set spef $::env(RESULTS_DIR)/6_final.spef
if {$stage eq "6_final" && [file exists $spef]} {
  read_spef $spef
} elseif {$stage eq "5_1_groute"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Time the enables of the four-drive gates, at SS in func
set gates [get_cells -filter "ref_name =~ ICGx4*" *]
set enables [get_pins -of_objects $gates -filter "direction == input && lib_pin_name == ENA"]
if {[llength $enables] == 0} {
  puts "gating: no gate enables found"
  exit 1
}
set worst 1e9
foreach pin $enables {
  set slack [get_property $pin slack_max]
  if {$slack < $worst} {
    set worst $slack
  }
}
puts [format "gating: %s, %d gate enables, worst setup slack %.1f ps" $stage [llength $enables] $worst]
report_checks -path_delay max -to $enables -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/${stage}_gating.txt
puts "gating: paths in $::env(REPORTS_DIR)/${stage}_gating.txt"
