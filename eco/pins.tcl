# ECO pins

# Retire and release, in the base revision's order along the edge
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set eco_pins [concat release_valid [bus release_slot 9] retire_credit retire_valid [bus retire_slot 9]]

# Find the centre channel between the second and third banks from the west
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "epoch_bank"} {
    set box [$inst getBBox]
    lappend bank_boxes [list [$box xMin] [$box xMax]]
  }
}
set bank_boxes [lsort -integer -index 0 $bank_boxes]
if {[llength $bank_boxes] != 4} {
  error "eco pins: found [llength $bank_boxes] banks, not 4"
}
set channel_west [lindex $bank_boxes 1 1]
set channel_east [lindex $bank_boxes 2 0]
set die_south [[$block getDieArea] yMin]

# Collect the free tracks at the channel's foot on each vertical pin layer
# A track is free when no other pin on its layer lies within two tracks of
# it, the spacing that the base revision's pin placer kept. Pins take the
# length that the base revision gave the south edge's pins on that layer.
set slots {}
foreach layer_name {M5 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [$layer getPitch]
  set taken {}
  set length 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $eco_pins} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer && [$box yMin] == $die_south} {
          lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
          set length [expr {max($length, [$box yMax] - [$box yMin])}]
        }
      }
    }
  }
  if {$length == 0} {
    set length [expr {4 * [$layer getWidth]}]
  }
  set pin_length($layer_name) $length
  set grid [$block findTrackGrid $layer]
  set half [expr {[$layer getWidth] / 2}]
  foreach track [$grid getGridX] {
    if {$track - $half < $channel_west || $track + $half > $channel_east} {
      continue
    }
    set open 1
    foreach centre $taken {
      if {abs($track - $centre) < 2 * $pitch} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend slots [list $track $layer_name]
    }
  }
}

# Keep every second free track of each layer, so the new pins also stand two tracks apart
set spaced {}
foreach layer_name {M5 M7} {
  set last -1
  foreach slot [lsort -integer -index 0 $slots] {
    lassign $slot track name
    if {$name ne $layer_name} {
      continue
    }
    set pitch [[[ord::get_db_tech] findLayer $layer_name] getPitch]
    if {$last < 0 || $track - $last >= 2 * $pitch} {
      lappend spaced $slot
      set last $track
    }
  }
}
set spaced [lsort -integer -index 0 $spaced]
set count [llength $eco_pins]
if {[llength $spaced] < $count} {
  error "eco pins: only [llength $spaced] free tracks at the foot of the centre channel for $count pins"
}

# Take the tightest run of free tracks, nearest the channel's middle on a tie
set middle [expr {($channel_west + $channel_east) / 2}]
set best -1
for {set first 0} {$first + $count <= [llength $spaced]} {incr first} {
  set west [lindex $spaced $first 0]
  set east [lindex $spaced [expr {$first + $count - 1}] 0]
  set span [expr {$east - $west}]
  set offset [expr {abs(($west + $east) / 2 - $middle)}]
  if {$best < 0 || $span < $best_span || ($span == $best_span && $offset < $best_offset)} {
    set best $first
    set best_span $span
    set best_offset $offset
  }
}

# Place the pins from west to east
set dbu [$block getDbUnitsPerMicron]
set index $best
foreach name $eco_pins {
  lassign [lindex $spaced $index] track layer_name
  set width [[[ord::get_db_tech] findLayer $layer_name] getWidth]
  set x [expr {$track / double($dbu)}]
  set y [expr {($die_south + $pin_length($layer_name) / 2.0) / $dbu}]
  place_pin -pin_name $name -layer $layer_name -location [list $x $y] \
    -pin_size [list [expr {$width / double($dbu)}] [expr {$pin_length($layer_name) / double($dbu)}]]
  incr index
}
puts [format "eco pins: %d pins on the south edge from %.3f to %.3f um, in the channel from %.3f to %.3f um" \
  $count [expr {[lindex $spaced $best 0] / double($dbu)}] \
  [expr {[lindex $spaced [expr {$best + $count - 1}] 0] / double($dbu)}] \
  [expr {$channel_west / double($dbu)}] [expr {$channel_east / double($dbu)}]]
