# Partition placement

# Place one partition as near as it can stand to the given corner
# The macro placer shifts a block onto the top's tracks and refuses an
# overlap, so the block moves east or north a track at a time until it fits.
proc place_partition {name x y orient {step_x 0.012} {step_y 0}} {
  set inst [[ord::get_db_block] findInst $name]
  for {set try 0} {$try < 8} {incr try} {
    if {![catch {place_macro -macro_name $name -location [list $x $y] -orientation $orient}]} {
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      puts [format "floorplan: %s at %.3f %.3f %s, to %.3f %.3f" $name [to_um [$box xMin]] [to_um [$box yMin]] \
        [$inst getOrient] [to_um [$box xMax]] [to_um [$box yMax]]]
      return [lmap side {xMin yMin xMax yMax} { to_um [$box $side] }]
    }
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
  error "floorplan: no room for $name near $x $y"
}

# Banks
# The banks stand in a row across the south arm, on the core's south edge,
# with the centre channel between banks 1 and 2. Banks 2 and 3 are mirrored
# (MY), so that all four present their north-edge ports to the horizontal
# channel with their macros against their outer edges.
set bank_boxes {}
foreach bank {0 1 2 3} {
  set orient [expr {$bank < 2 ? "R0" : "MY"}]
  switch $bank {
    0 { set x $core_west }
    2 { set x $centre_east }
    default { set x [lindex $bank_boxes end 2] }
  }
  lappend bank_boxes [place_partition u_bank$bank $x $core_south $orient]
}

# Tracker
# The tracker stands on the horizontal channel, between the west strip and the hub.
set tracker_box [place_partition u_slot_tracker $tracker_west $arm_south R0 0.012 0.012]

# Report the channels as the partitions left them
set banks_north [tcl::mathfunc::max {*}[lmap box $bank_boxes { lindex $box 3 }]]
puts [format "floorplan: centre channel %.3f um, horizontal channel %.3f um, west strip %.3f um, hub %.3f um" \
  [expr {[lindex $bank_boxes 2 0] - [lindex $bank_boxes 1 2]}] [expr {[lindex $tracker_box 1] - $banks_north}] \
  [expr {[lindex $tracker_box 0] - $core_west}] [expr {$notch_west - [lindex $tracker_box 2]}]]
