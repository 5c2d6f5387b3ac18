# Partition placement

# Read the platform's track patterns
# The tracks are made only once the die exists, but the partitions' spots set
# the die, so the track script is read here in a scratch interpreter that
# records each layer's offsets and pitches. Every pattern counts from the die
# origin at 0 0.
set track_reader [interp create]
$track_reader eval {
  set patterns {}
  proc make_tracks {layer args} {
    global patterns
    if {![dict exists $patterns $layer]} {
      dict set patterns $layer [dict create {*}$args]
    }
  }
}
$track_reader eval [list source $::env(MAKE_TRACKS)]
set track_patterns [$track_reader eval {set patterns}]
interp delete $track_reader

# Signal pin centres of a partition in its own coordinates, as {layer x y}
proc pin_centres {master} {
  set centres {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        lappend centres [list $layer [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $centres
}

# Count the pins that miss the top's tracks with the partition's origin at x y
# (in database units). Only the coordinate across each layer's direction
# counts: x for the vertical layers, y for the horizontal ones.
proc off_track_pins {master orient x y axis} {
  global track_patterns dbu
  set tech [ord::get_db_tech]
  set width [$master getWidth]
  set missed 0
  foreach centre [pin_centres $master] {
    lassign $centre layer_name pin_x pin_y
    set vertical [expr {[[$tech findLayer $layer_name] getDirection] eq "VERTICAL"}]
    if {($axis eq "x") != $vertical} {
      continue
    }
    set pattern [dict get $track_patterns $layer_name]
    if {$axis eq "x"} {
      set along [expr {$orient eq "MY" ? $x + $width - $pin_x : $x + $pin_x}]
      set offset [expr {round([dict get $pattern -x_offset] * $dbu)}]
      set pitch [expr {round([dict get $pattern -x_pitch] * $dbu)}]
    } else {
      set along [expr {$y + $pin_y}]
      set offset [expr {round([dict get $pattern -y_offset] * $dbu)}]
      set pitch [expr {round([dict get $pattern -y_pitch] * $dbu)}]
    }
    if {($along - $offset) % $pitch != 0} {
      incr missed
    }
  }
  return $missed
}

# Find the nearest legal spot from a start, stepping toward one side
# A legal x lies on a site of the rows and a legal y on an even row boundary,
# so that the partition's first row has the orientation of the top's row
# there, and in both every pin lands on a track of its layer. Step is +1 to
# search east or north and -1 to search west or south. Positions are in um.
proc legal_spot {master_name orient axis start step} {
  global dbu core_west core_south site_width row_height
  set master [[ord::get_db] findMaster $master_name]
  if {$axis eq "x"} {
    set origin $core_west
    set grid $site_width
  } else {
    set origin $core_south
    set grid [expr {2 * $row_height}]
  }
  set index [expr {$step > 0 ? ceil(($start - $origin) / $grid - 1e-6) : floor(($start - $origin) / $grid + 1e-6)}]
  for {set try 0} {$try < 64} {incr try} {
    set spot [expr {$origin + ($index + $step * $try) * $grid}]
    set at [expr {round($spot * $dbu)}]
    if {[off_track_pins $master $orient $at $at $axis] == 0} {
      return $spot
    }
  }
  error "floorplan: no legal $axis spot for $master_name $orient near $start um"
}

# Place one partition at a computed spot and check that it stayed there
proc place_partition {name x y orient} {
  global dbu
  set inst [[ord::get_db_block] findInst $name]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
    error [format "floorplan: %s moved from %.3f %.3f to %.3f %.3f" $name $x $y \
      [to_um [$box xMin]] [to_um [$box yMin]]]
  }
  set master [$inst getMaster]
  set missed [expr {[off_track_pins $master $orient [$box xMin] [$box yMin] x] \
    + [off_track_pins $master $orient [$box xMin] [$box yMin] y]}]
  if {$missed} {
    error "floorplan: $missed pins of $name miss the top's tracks"
  }
  puts [format "floorplan: %s at %.3f %.3f %s, to %.3f %.3f, every pin on a track" $name [to_um [$box xMin]] \
    [to_um [$box yMin]] [$inst getOrient] [to_um [$box xMax]] [to_um [$box yMax]]]
  return [lmap side {xMin yMin xMax yMax} { to_um [$box $side] }]
}

# Banks
# The banks stand in a row across the south arm, on the core's south edge,
# banks 0 and 1 abutted from the west and banks 2 and 3 across the centre
# channel. Banks 2 and 3 are mirrored (MY), so that all four present their
# north-edge ports to the horizontal channel with their macros against their
# outer edges. Bank 2 takes the eastmost legal spot that keeps the channel
# within its width.
set bank_y [legal_spot epoch_bank R0 y $core_south 1]
set bank_x(0) [legal_spot epoch_bank R0 x $core_west 1]
set bank_x(1) [legal_spot epoch_bank R0 x [expr {$bank_x(0) + $bank_width}] 1]
set centre_west [expr {$bank_x(1) + $bank_width}]
set bank_x(2) [legal_spot epoch_bank MY x [expr {$centre_west + $::env(CENTRE_CHANNEL)}] -1]
set centre_east $bank_x(2)
set bank_x(3) [legal_spot epoch_bank MY x [expr {$bank_x(2) + $bank_width}] 1]
set banks_north [expr {$bank_y + $bank_height}]

# Tracker
# The tracker stands above the horizontal channel, at the highest legal spot
# that keeps the channel within its width, with the west strip beside it.
set tracker_x [legal_spot slot_tracker R0 x [expr {$core_west + $::env(WEST_STRIP)}] 1]
set tracker_y [legal_spot slot_tracker R0 y [expr {$banks_north + $::env(HORIZONTAL_CHANNEL)}] -1]

# Place the partitions once the rows and tracks exist
proc place_partitions {} {
  global bank_x bank_y tracker_x tracker_y bank_boxes tracker_box
  set bank_boxes {}
  foreach bank {0 1 2 3} {
    lappend bank_boxes [place_partition u_bank$bank $bank_x($bank) $bank_y [expr {$bank < 2 ? "R0" : "MY"}]]
  }
  set tracker_box [place_partition u_slot_tracker $tracker_x $tracker_y R0]
}
