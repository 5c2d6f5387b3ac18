# Hand-off constraints

set_thread_count $::env(NUM_CORES)
set mode $::env(HANDOFF_MODE)
puts "handoff sdc: mode $mode of $::env(HANDOFF_DB)"

# Read the slow corner and the routed top
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# Read the wires before the constraints, so that the port budgets count from
# the mean clock arrival of the routed tree
if {![read_spef $::env(HANDOFF_SPEF)]} {
  error "handoff sdc: read_spef did not read $::env(HANDOFF_SPEF)"
}
puts "handoff sdc: parasitics read"

# Constrain the mode with the tree built
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC_FILES) {
  read_sdc $sdc
}
puts "handoff sdc: [llength $::env(HANDOFF_SDC_FILES)] constraint files read"

# Write the resolved constraints, which no longer need the helper they sourced
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC_OUT)
puts "handoff sdc: $::env(HANDOFF_SDC_OUT) written"
