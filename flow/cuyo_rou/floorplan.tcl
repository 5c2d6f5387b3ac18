# Top floorplan

source $::env(FLOW_DIR)/common/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level_dir $::env(FLOW_DIR)/$::env(DESIGN_NAME)

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Round to the placement grid, counted from the die origin
proc grid_up {value step} {
  return [expr {$step * ceil($value / $step - 1e-6)}]
}

proc grid_down {value step} {
  return [expr {$step * floor($value / $step + 1e-6)}]
}

# Read the partition outlines from their LEF
foreach {name master_name} {bank epoch_bank tracker slot_tracker} {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "floorplan: no LEF view of $master_name"
  }
  set ${name}_width [to_um [$master getWidth]]
  set ${name}_height [to_um [$master getHeight]]
  puts [format "floorplan: %s outline %.3f x %.3f um" $master_name [set ${name}_width] [set ${name}_height]]
}

# Find the partitions' spots in core coordinates
# Each partition stands on a site and an even row, with every pin on one of
# the top's tracks. The banks and the centre channel set the width of the
# south arm, the banks and the horizontal channel the height of the notch's
# south edge, and the tracker the height of the north arm. Channels are
# measured between outlines and rounded down, so that neither exceeds its
# width. The west strip and the hub flank the tracker, and the notch takes
# the rest of the north-east.
set site_width 0.054
set row_height 0.270
set margin $::env(DIE_MARGIN)
set core_west $margin
set core_south $margin
source $level_dir/partitions.tcl
set core_east [grid_up [expr {$bank_x(3) + $bank_width}] $site_width]
set arm_south [expr {$core_south + [grid_down [expr {$banks_north - $core_south + $::env(HORIZONTAL_CHANNEL)}] $row_height]}]
set core_north [expr {$core_south + [grid_up [expr {$tracker_y + $tracker_height - $core_south}] $row_height]}]
set tracker_west $tracker_x
set hub_west [expr {$tracker_x + $tracker_width}]
set notch_west [expr {$core_west + [grid_up [expr {$hub_west + $::env(HUB_WIDTH) - $core_west}] $site_width]}]

# Make the die an L with the notch at the north-east
set die_east [expr {$core_east + $margin}]
set die_north [expr {$core_north + $margin}]
set notch_x [expr {$notch_west + $margin}]
set notch_y [expr {$arm_south + $margin}]
set die_polygon [list 0 0 $die_east 0 $die_east $notch_y $notch_x $notch_y $notch_x $die_north 0 $die_north]
set core_polygon [list $core_west $core_south $core_east $core_south $core_east $arm_south \
  $notch_west $arm_south $notch_west $core_north $core_west $core_north]
initialize_floorplan -site $::env(PLACE_SITE) -die_area $die_polygon -core_area $core_polygon
source $::env(MAKE_TRACKS)
set_layers

# Report the outline
set box_area [expr {$die_east * $die_north}]
set notch_area [expr {($die_east - $notch_x) * ($die_north - $notch_y)}]
set core_area [expr {($core_east - $core_west) * ($arm_south - $core_south) \
  + ($notch_west - $core_west) * ($core_north - $arm_south)}]
set partition_area [expr {4 * $bank_width * $bank_height + $tracker_width * $tracker_height}]
puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um (%.1f%% of the box), L %.1f um2" \
  $die_east $die_north [expr {$die_east - $notch_x}] [expr {$die_north - $notch_y}] \
  [expr {100 * $notch_area / $box_area}] [expr {$box_area - $notch_area}]]
puts [format "floorplan: core %.1f um2, partitions %.1f um2, left to the top %.1f um2" \
  $core_area $partition_area [expr {$core_area - $partition_area}]]

# Place the partitions
place_partitions
puts [format "floorplan: centre channel %.3f um, horizontal channel %.3f um under the tracker and %.3f um under the notch, west strip %.3f um, hub %.3f um" \
  [expr {$centre_east - $centre_west}] [expr {$tracker_y - $banks_north}] [expr {$arm_south - $banks_north}] \
  [expr {$tracker_x - $core_west}] [expr {$notch_west - $hub_west}]]

# Swap flops for scan flops
source $::env(FLOW_DIR)/common/scan_swap.tcl

# Insert taps
# Rows are cut PARTITION_HALO around each partition, which keeps cells clear
# of the partitions' pin edges.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(PARTITION_HALO) -halo_width_y $::env(PARTITION_HALO)

# Place the spare cells
source $level_dir/spares.tcl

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
report_stage 2_floorplan
puts "floorplan of $::env(DESIGN_NAME) written to $results/2_floorplan.odb"
