# Partition floorplan

source $::env(FLOW_DIR)/common/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level_dir $::env(FLOW_DIR)/$::env(DESIGN_NAME)

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Measure the synthesized netlist
# The scan swap will add to each DFFHQN the area by which its SDFH twin is larger.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavor]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}

# Size the core
# Repair adds PLACE_GROWTH of the logic, and taps are counted by rows.
set site_width 0.054
set row_height 0.270
set margin 1.080
set tap_cell_area [master_area [$db findMaster $::env(TAP_CELL_NAME)]]
set placed_area [expr {$cell_area * (1.0 + $::env(PLACE_GROWTH)) + $scan_area + $macro_area}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set tap_area 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($placed_area + $tap_area) / $utilization}]
  set width [expr {$site_width * ceil(sqrt($core_area / $aspect) / $site_width)}]
  set height [expr {2 * $row_height * ceil($aspect * $width / $row_height / 2)}]
  set rows [expr {round($height / $row_height)}]
  set tap_area [expr {$rows * (2 + ceil($width / $::env(TAP_DISTANCE))) * $tap_cell_area}]
}

# A level built again in an outline that is already fixed, as a speed grade
# is, takes that core in place of the one sized here
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  puts [format "floorplan: core sized for %.1f%% would be %.3f x %.3f um, fixed at %s um" \
    $::env(CORE_UTILIZATION) $width $height [join $::env(CORE_SIZE) " x "]]
  lassign $::env(CORE_SIZE) width height
}
puts [format "floorplan: cells %.1f um2, scan %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $scan_area $macro_area $width $height]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $::env(MAKE_TRACKS)
set_layers

# Place the macros
# Where a track of the layer above crosses a macro pin, the router drops a via
# onto it, and the via's enclosure on the pin's layer came too near the
# macro's obstruction and supply bars. Each macro is therefore moved by less
# than a track, in the directions that the level asks, so that its pins lie on
# tracks of their own layer and halfway between two tracks of the layer above,
# and every pin is entered along its own layer.
proc snap_to_tracks {position tracks rounding {shift 0.0}} {
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set offset [expr {$origin + $shift * $pitch}]
  set steps [::tcl::mathfunc::$rounding [expr {($position - $offset) / double($pitch)}]]
  return [expr {round($offset + $steps * $pitch)}]
}

proc align_macro_pins {inst x_rounding y_rounding} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      break
    }
  }
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set dx [expr {[snap_to_tracks $pin_x [[$block findTrackGrid $above] getGridX] $x_rounding 0.5] - $pin_x}]
  set dy [expr {[snap_to_tracks $pin_y [[$block findTrackGrid $layer] getGridY] $y_rounding] - $pin_y}]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
}

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
source $level_dir/macros.tcl
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Swap flops for scan flops
source $::env(FLOW_DIR)/common/scan_swap.tcl

# Insert taps
# Rows are cut MACRO_ROWS_HALO around each macro, which keeps cells clear of
# the macro's pin edge.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO) -halo_width_y $::env(MACRO_ROWS_HALO)

# Build the power grid
source $level_dir/pdn.tcl
pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Place the pins
if {[info exists ::env(PINS_DEF)] && $::env(PINS_DEF) ne ""} {
  # A floorplan that is already fixed takes the pins of its layout
  source $::env(FLOW_DIR)/common/pins_from_def.tcl
} else {
  source $level_dir/pins.tcl
}

# Write
set results $::env(RESULTS_DIR)
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
puts "floorplan of $::env(DESIGN_NAME) written to $results/2_floorplan.odb"
