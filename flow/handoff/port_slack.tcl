# Worst setup or hold slack of each port

set_thread_count $::env(NUM_CORES)
set label $::env(CHECK_LABEL)
set path_delay $::env(CHECK_PATH_DELAY)
if {$path_delay ni {max min}} {
  error "port slack: CHECK_PATH_DELAY is $path_delay, not max or min"
}
puts "port slack: $label"

# Read the design and its wires
foreach lib $::env(CHECK_LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)
if {$::env(CHECK_SPEF) ne ""} {
  if {![read_spef $::env(CHECK_SPEF)]} {
    error "port slack: read_spef did not read $::env(CHECK_SPEF)"
  }
}
read_sdc $::env(CHECK_SDC)
puts "port slack: $::env(CHECK_TOP) linked and constrained"

# Write the worst path of every port that has one
proc write_worst {out direction port path_ends} {
  set name [get_full_name $port]
  if {![llength $path_ends]} {
    puts $out "port $direction $name none"
    return 0
  }
  set worst [lindex $path_ends 0]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  puts $out "port $direction $name [format %.2f [get_property $worst slack]] $start $end"
  return 1
}
set out [open $::env(CHECK_OUT) w]
set count 0
foreach port [all_inputs -no_clocks] {
  incr count [write_worst $out input $port [find_timing_paths -path_delay $path_delay -from $port -sort_by_slack]]
}
foreach port [all_outputs] {
  incr count [write_worst $out output $port [find_timing_paths -path_delay $path_delay -to $port -sort_by_slack]]
}
puts "port slack: $count ports with a $path_delay path"

# Write the clock arrival at each reference pin of the port budgets
foreach name $::env(CHECK_REFERENCE_PINS) {
  set pin [get_pins $name]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
    error "port slack: no rising clock arrival at $name"
  }
  puts $out "reference $name $clock $early $late"
  puts "port slack: reference pin $name of $clock, early $early ps, late $late ps"
}
close $out
puts "port slack: $::env(CHECK_OUT) written"
