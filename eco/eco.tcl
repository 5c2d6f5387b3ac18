# Cuyo-ROU ECO

set ::env(LOAD_DB) $::env(ECO_BASE_DB)
set ::env(TIMING_CORNERS) {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
read_sdc $::env(ECO_SDC)
source $::env(FLOW_DIR)/cuyo_rou/clocks.tcl
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set eco_dir $::env(ECO_DIR)

# Report the port paths of the ECO, worst first
proc report_ports {file} {
  set inputs [get_ports {raster_valid raster_stamp_* raster_quad_mask* retire_valid retire_slot*}]
  set outputs [get_ports {raster_ready ticket_* retire_credit release_*}]
  report_checks -path_delay max -from $inputs -group_path_count 30 -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay max -to $outputs -group_path_count 30 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -from $inputs -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -to $outputs -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
}

# Record the layout and the connections of every cell, by instance name
proc cell_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $record
}

proc net_record {} {
  set record [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set ends {}
    foreach iterm [$net getITerms] {
      lappend ends [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
    }
    dict set record [$net getName] [lsort $ends]
  }
  return $record
}

# Time the base layout on its own wires under the new budgets
read_spef $::env(ECO_BASE_SPEF)
report_partition_clocks eco_base
report_ports $reports/eco_base_ports.txt
puts [format "eco base: setup worst %.1f ps, hold worst %.1f ps under the ECO constraints" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Record the base layout
set base_cells [cell_record]
set base_nets [net_record]

# Keep the clock trees and the registers
# Every cell that drives a clock net, and every register, is kept from
# sizing and removal, and the clock nets from buffering.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_cells [[$iterm getInst] getName]
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    lappend registers [$inst getName]
    $inst setDoNotTouch 1
  }
}
puts "eco: [llength $clock_cells] clock tree cells and [llength $registers] registers kept"

# Move retire and release to the south edge
source $eco_dir/pins.tcl

# Take each moved port's buffer along to its pin
# The base gave every port a buffer beside its pin. Each goes to the
# row next to its new pin, and the detailed placer finds it a free site.
set core_south [[$block getCoreArea] yMin]
set moved_buffers {}
foreach name $eco_pins {
  set bterm [$block findBTerm $name]
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1} {
    error "eco: port $name has [llength $buffers] buffers beside it, not 1"
  }
  set buffer [lindex $buffers 0]
  set pin_box [$bterm getBBox]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $core_south
  $buffer setPlacementStatus PLACED
  lappend moved_buffers [$buffer getName]
  set port_buffer($name) [$buffer getName]
}
puts "eco: [llength $moved_buffers] port buffers moved to their pins"

# Hold every other net and cell for the repair
# Only the moved ports' nets, on both sides of their buffers, and the moved
# buffers themselves are left to the repair, so it buffers and sizes along
# the new wires alone. The holds are taken off again after the repair.
set repair_nets {}
foreach name $eco_pins {
  lappend repair_nets [[$block findBTerm $name] getNet]
}
foreach name $moved_buffers {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend repair_nets [$iterm getNet]
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && $net ni $repair_nets} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && [$inst getName] ni $moved_buffers} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
puts "eco: repair limited to [llength [lsort -unique $repair_nets]] nets and [llength $moved_buffers] cells"

# Repair limits, setup at the slow corner and hold at the fast one
global_route -start_incremental
estimate_parasitics -global_routing
puts [format "eco moved: setup worst %.1f ps, hold worst %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_ports $reports/eco_moved_ports.txt
repair_design
estimate_parasitics -global_routing

# Keep the port buffers through the timing repair
# The limit repair has sized them for their new wires. The timing repair
# then takes out only the buffers that the limit repair added in excess, and
# every port keeps its buffer by the pin.
foreach name $moved_buffers {
  [$block findInst $name] setDoNotTouch 1
}
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
estimate_parasitics -global_routing
puts [format "eco repaired: setup worst %.1f ps, hold worst %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach name $moved_buffers {
  [$block findInst $name] setDoNotTouch 0
}

# Legalize only the new, moved and resized cells
# Every other cell is locked where the base placed it, and gets its own
# status back afterwards.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name] && [dict get $base_cells $name] eq [list [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach pair $held {
  lassign $pair inst status
  $inst setPlacementStatus $status
}
check_placement
global_connect

# Find the touched nets
# A net is touched when its connections changed, when one of its cells is
# new, moved or resized, or when it reaches a moved pin. Their old wires are
# destroyed so that the router lays them again.
set eco_cells [cell_record]
set eco_nets [net_record]
set changed_cells {}
dict for {name layout} $eco_cells {
  if {![dict exists $base_cells $name] || [dict get $base_cells $name] ne $layout} {
    lappend changed_cells $name
  }
}
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  set hit [expr {![dict exists $base_nets $name] || [dict get $base_nets $name] ne [dict get $eco_nets $name]}]
  foreach iterm [$net getITerms] {
    if {$hit} {
      break
    }
    if {[[$iterm getInst] getName] in $changed_cells} {
      set hit 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $eco_pins} {
      set hit 1
    }
  }
  if {$hit} {
    lappend touched $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco: [llength $changed_cells] cells new, moved or resized, [llength $touched] nets to route again"

# Route the touched nets, globally and then in detail
global_route -end_incremental -congestion_report_file $reports/eco_groute_congestion.rpt
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/eco_route_drc.rpt -verbose 1]
tool_hook route
detailed_route {*}$route_args
check_antennas -report_file $reports/eco_antennas.txt

# Fill every gap in the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the layout
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $results/6_final.v

# Check the wires
detailed_route -check_only -output_drc $reports/6_final_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Extract and time at the slow and fast corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_partition_clocks 6_final
report_ports $reports/6_final_ports.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
  > $reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits.txt
report_clock_skew > $reports/6_final_skew.txt
report_clock_latency -clock {clk s_axi_aclk} > $reports/6_final_latency.txt
puts [format "6_final: hold worst %.1f ps, total %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_stage 6_final

# Count the change against the base
# Fill, taps and the partitions are left out of the count. A clock tree cell
# or a register that differs from the base stops the ECO.
set final_cells [cell_record]
set counted 0
set added {}
set moved {}
set resized {}
dict for {name layout} $final_cells {
  set master [lindex $layout 0]
  if {[string match FILLER* $master] || [string match TAPCELL* $master] || $master in {epoch_bank slot_tracker}} {
    continue
  }
  incr counted
  if {![dict exists $base_cells $name]} {
    lappend added $name
    continue
  }
  set before [dict get $base_cells $name]
  if {[lrange $before 1 end] ne [lrange $layout 1 end]} {
    lappend moved $name
  }
  if {[lindex $before 0] ne $master} {
    lappend resized $name
  }
}
set removed {}
set base_count 0
dict for {name layout} $base_cells {
  set master [lindex $layout 0]
  if {![string match TAPCELL* $master] && $master ni {epoch_bank slot_tracker}} {
    incr base_count
  }
  if {![dict exists $final_cells $name]} {
    lappend removed $name
  }
}
foreach name [concat $clock_cells $registers] {
  if {[dict get $base_cells $name] ne [dict get $final_cells $name]} {
    error "eco: $name differs from the base: [dict get $base_cells $name] against [dict get $final_cells $name]"
  }
}
foreach name $eco_pins {
  set cells [lmap iterm [[[$block findBTerm $name] getNet] getITerms] { [$iterm getInst] getName }]
  if {$cells ne [list $port_buffer($name)]} {
    error "eco: port $name drives or is driven by $cells, not by its buffer $port_buffer($name)"
  }
}
set changed [expr {[llength $added] + [llength $moved]}]
puts [format "eco: %d cells in the base and %d after, %d added, %d moved, %d resized, %d removed" \
  $base_count $counted [llength $added] [llength $moved] [llength $resized] [llength $removed]]
puts [format "eco: added and moved %d, %.2f%% of the base's cells" $changed [expr {100.0 * $changed / $base_count}]]
puts "eco: clock tree cells and registers as in the base, every moved port on its own buffer"
set out [open $reports/eco_cells.txt w]
puts $out "added $added"
puts $out "moved $moved"
puts $out "resized $resized"
puts $out "removed $removed"
close $out
puts "ECO database of $::env(DESIGN_NAME) written to $results/6_final.odb"
