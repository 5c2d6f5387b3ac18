# Top static IR drop

set ::env(LOAD_DB) $::env(IR_DB)
set ::env(TIMING_CORNERS) typical
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
read_spef $::env(IR_SPEF)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set volts $::env(IR_SUPPLY_V)

# Give the top's own logic a uniform input activity
# The clocks toggle at their SDC periods. Most of the current on the top grid
# is the partitions', which is set below from their own sign-off runs.
set_power_activity -input -activity $::env(IR_INPUT_ACTIVITY) -duty 0.5
report_power > $reports/ir_power.txt

# Take each partition copy at its own run's power
foreach {master milliwatts} $::env(IR_PARTITION_MW) {
  set copies 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}] -corner typical
      incr copies
    }
  }
  if {!$copies} {
    error "no copy of $master in the top"
  }
  puts "ir: $copies copies of $master at $milliwatts mW each"
}

# Feed each supply over its top-layer straps, which are the block's pins
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set summary [open $reports/ir_summary.txt w]
foreach net {VDD VSS} {
  set csv $reports/ir_$net.csv
  file delete $csv
  analyze_power_grid -net $net -corner typical -source_type STRAPS -voltage_file $csv

  # Find the worst pin voltage
  set stream [open $csv]
  set worst 0.0
  set place ""
  set rows 0
  foreach line [split [read $stream] \n] {
    set fields [split $line ,]
    if {[llength $fields] < 3 || ![string is double -strict [lindex $fields end]]} {
      continue
    }
    set voltage [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set place [lrange $fields 0 end-1]
    }
    incr rows
  }
  close $stream
  if {!$rows} {
    error "no pin voltage in $csv"
  }
  set percent [expr {100.0 * $worst / $volts}]
  puts $summary [format "drop %s %.4f %.3f %s" $net $percent [expr {$worst * 1e3}] [join $place /]]
  puts [format "ir: %s drops %.3f mV (%.3f%%) at %s, over %d pins" $net [expr {$worst * 1e3}] $percent \
    [join $place /] $rows]
}
close $summary
