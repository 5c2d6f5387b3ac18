# Partition views

# Time one corner alone in this session, since with several loaded every
# view would take the slow corner's clock-to-output and hide hold at the top.
set corner $::env(VIEW_CORNER)
set ::env(TIMING_CORNERS) $corner
set ::env(LOAD_DB) $::env(VIEW_SOURCE_DB)
set ::clock_tree_built 1
set ::timing_views 1

# Read the constraints without their driving cells
# The model would count a driver into every arc of its ports, and the top
# times its own drivers into them.
# A speed grade's constraints source the level's own from their folder, and
# those are copied in their place.
proc copy_without_drivers {path copy} {
  set source [open $path]
  set lines [split [read $source] \n]
  close $source
  foreach line $lines {
    if {[regexp {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      copy_without_drivers [file join [file dirname $path] $name] $copy
    } elseif {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $copy $line
    }
  }
}
set results $::env(RESULTS_DIR)
set sdc_file $results/views_$corner.sdc
set copy [open $sdc_file w]
copy_without_drivers $::env(SDC_FILE) $copy
close $copy
set ::env(SDC_FILE) $sdc_file
source $::env(FLOW_DIR)/common/load.tcl
set design $::env(DESIGN_NAME)

# Take the routed parasitics where the source has them
if {$::env(VIEW_PARASITICS) ne ""} {
  read_spef $::env(VIEW_PARASITICS)
} else {
  estimate_parasitics -placement
}

# Write the timing model of this corner
set suffix [dict get {slow SS typical TT fast FF} $corner]
write_timing_model -corner $corner -library_name ${design}_$suffix $results/${design}_$suffix.lib
puts "views: $results/${design}_$suffix.lib written"

# Write the abstract once, with every layer in use blocked over the partition
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
  puts "views: $results/$design.lef written"
}
