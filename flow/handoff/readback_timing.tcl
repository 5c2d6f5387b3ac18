# Read back the netlists, parasitics and constraints

set_thread_count $::env(NUM_CORES)
set folder $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set corners {SS TT FF}

# Read the kit's libraries of each corner
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(${corner}_KIT_LIBS) {
    read_liberty -corner $corner $lib
  }
}
puts "readback: libraries of $corners read"

# Link the top with the partitions' own netlists
read_verilog $folder/$design.v
foreach partition $::env(HANDOFF_PARTITIONS) {
  read_verilog $folder/$partition.v
}
link_design $design
puts "readback: $design linked with [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]] cells"

# Read each corner's parasitics, the partitions under their instances
foreach corner $corners {
  if {![read_spef -corner $corner $folder/${design}_$corner.spef]} {
    error "readback: ${design}_$corner.spef was not read"
  }
  foreach copy $::env(HANDOFF_COPIES) {
    lassign [split $copy =] instance partition
    if {![read_spef -corner $corner -path $instance $folder/${partition}_$corner.spef]} {
      error "readback: ${partition}_$corner.spef was not read under $instance"
    }
  }
  puts "readback: parasitics of $corner read"
}

# Constrain the mode
read_sdc $folder/${design}_$mode.sdc
puts "readback: ${design}_$mode.sdc read, [llength [all_clocks]] clocks"

# Report the worst port path
set inputs [all_inputs -no_clocks]
set path_ends [concat [find_timing_paths -path_delay max -from $inputs -sort_by_slack] \
  [find_timing_paths -path_delay max -to [all_outputs] -sort_by_slack]]
if {![llength $path_ends]} {
  error "readback: no port path is timed in mode $mode"
}
set worst [lindex [lsort -real -index 0 [lmap path_end $path_ends {list [get_property $path_end slack] $path_end}]] 0 1]
set start [get_property $worst startpoint]
set end [get_property $worst endpoint]
report_checks -path_delay max -from $start -to $end -format full_clock_expanded -digits 1
puts [format "readback: worst port path in mode %s from %s to %s, slack %.1f ps" $mode \
  [get_full_name $start] [get_full_name $end] [get_property $worst slack]]
