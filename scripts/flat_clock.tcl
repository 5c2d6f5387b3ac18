# Flat clock arrivals

# Read the slow corner's cells and macros
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Read every level's netlist and link the top
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# Annotate each level's parasitics, a partition's under its instance
foreach {instance spef} $::env(FLAT_SPEFS) {
  if {$instance eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# Constrain in functional mode, with the tree built
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set clock [get_clocks $::env(FLAT_CLOCK)]
set_propagated_clock $clock

# Write the rise arrival at every register and macro clock pin, in the time
# unit that the unit line gives in seconds
set head "([get_name $clock] ^) r "
set out [open $::env(FLAT_OUT) w]
puts $out "unit [sta::time_ui_sta 1]"
set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
foreach pin $pins {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    puts $out "unread [get_full_name $pin]"
    continue
  }
  puts $out "arrival [get_full_name $pin] $early $late"
}
close $out
puts "flat clock: [llength $pins] clock pins written to $::env(FLAT_OUT)"
