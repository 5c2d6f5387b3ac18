# Read back the abstract and the timing models

set_thread_count $::env(NUM_CORES)
set folder $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)

# Read the abstract with the technology
read_lef $::env(TECH_LEF)
read_lef $folder/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "readback: $folder/$design.lef holds no macro $design"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set signals 0
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies "[$term getName] [$term getSigType] [llength [[lindex [$term getMPins] 0] getGeometry]] shapes"
  } else {
    incr signals
  }
}
if {[llength $supplies] != 2} {
  error "readback: $design.lef has supply pins {$supplies}, not VDD and VSS"
}
puts [format "readback: LEF macro %s, %.3f by %.3f um, %d signal pins, %s, %d obstructions" $design \
  [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}] $signals \
  [join $supplies ", "] [llength [$master getObstructions]]]

# Read each timing model
foreach suffix {SS TT FF} {
  read_liberty $folder/${design}_$suffix.lib
  set cell [get_lib_cells -quiet ${design}_$suffix/$design]
  if {$cell eq ""} {
    error "readback: ${design}_$suffix.lib holds no cell $design"
  }
  puts "readback: Liberty ${design}_$suffix.lib, cell $design with [llength [get_lib_pins ${design}_$suffix/$design/*]] pins"
}
