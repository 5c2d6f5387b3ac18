# Top timing model

set_thread_count $::env(NUM_CORES)
set suffix $::env(HANDOFF_CORNER)
puts "handoff model: corner $suffix of $::env(HANDOFF_DB)"

# Read this corner alone, since with several corners loaded the model of the
# fast corner would take the slow corner's delays
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
if {![read_spef $::env(HANDOFF_SPEF)]} {
  error "handoff model: read_spef did not read $::env(HANDOFF_SPEF)"
}
puts "handoff model: [llength $::env(HANDOFF_LIB_FILES)] libraries and the parasitics read"

# Read the mode's constraints without their driving cells
# The model would count a driver into every arc of its ports, and the chip
# times its own drivers into them.
set sdc_file $::env(HANDOFF_WORK)/model_$suffix.sdc
set source [open $::env(HANDOFF_SDC)]
set copy [open $sdc_file w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $sdc_file
puts "handoff model: constraints read from $::env(HANDOFF_SDC) without driving cells"

# Write the model of this corner
set design [current_design]
write_timing_model -library_name ${design}_$suffix $::env(HANDOFF_LIB_OUT)
puts "handoff model: $::env(HANDOFF_LIB_OUT) written"
