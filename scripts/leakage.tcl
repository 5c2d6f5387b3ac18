# Leakage of one level's routed netlist at one corner
#
# Reads the corner's libraries (LEAKAGE_LIBS), the netlist (LEAKAGE_NETLIST)
# and links LEAKAGE_TOP. Leakage does not hang on activity, so no workload is
# read. A partition's timing view carries no leakage, so a top's figure is
# its own cells' and the register files' alone. The total goes to
# LEAKAGE_OUT as "leakage TOP WATTS CELLS".

foreach lib $::env(LEAKAGE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LEAKAGE_NETLIST)
link_design $::env(LEAKAGE_TOP)
set cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]
report_power
set power [sta::design_power [sta::cmd_scene]]
set leakage [lindex $power 2]
set out [open $::env(LEAKAGE_OUT) w]
puts $out "leakage $::env(LEAKAGE_TOP) $leakage $cells"
close $out
puts "leakage of $::env(LEAKAGE_TOP): $leakage W in $cells cells"
