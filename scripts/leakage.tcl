# Leakage of a routed netlist

# Read the corner's libraries and the netlist
foreach lib $::env(LEAKAGE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LEAKAGE_NETLIST)
link_design $::env(LEAKAGE_TOP)
set cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]

# Report power without a workload, which leakage does not depend on
# A partition's timing view carries no leakage, so a top's figure covers only
# its own cells and the register files.
report_power
set power [sta::design_power [sta::cmd_scene]]
set leakage [lindex $power 2]

# Write the total as "leakage TOP WATTS CELLS"
set out [open $::env(LEAKAGE_OUT) w]
puts $out "leakage $::env(LEAKAGE_TOP) $leakage $cells"
close $out
puts "leakage of $::env(LEAKAGE_TOP): $leakage W in $cells cells"
