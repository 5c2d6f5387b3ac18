# Top pins

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Place pins along one inner edge of the notch, every second track from the corner
# The router treats the notch as an obstruction, so a pin that touches an
# inner edge shorts to it. Each pin ends NOTCH_PIN_SETBACK short of the edge.
# The grid's straps reach into the margin along the edge, so a track that
# would bring a pin near a strap on its layer is passed over.
proc notch_pins {names layer_name edge corner_gap} {
  global block notch_x notch_y
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set length 0.100
  set setback $::env(NOTCH_PIN_SETBACK)
  set grid [$block findTrackGrid $layer]
  if {$edge eq "west"} {
    set tracks [$grid getGridY]
    set start [expr {round(($notch_y + $corner_gap) * $dbu)}]
    set across [expr {$notch_x - $setback - $length / 2}]
  } else {
    set tracks [$grid getGridX]
    set start [expr {round(($notch_x + $corner_gap) * $dbu)}]
    set across [expr {$notch_y - $setback - $length / 2}]
  }

  # Collect the straps on this layer near the edge, widened by the spacing
  # and one pitch more, which keeps the straps' line ends clear too
  set clear [expr {[$layer getSpacing] + [$layer getWidth] / 2 + [$layer getPitch]}]
  set across_dbu [expr {round($across * $dbu)}]
  set reach [expr {round($length * $dbu) + $clear}]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$edge eq "west"} {
          lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] low high side_low side_high
        } else {
          lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] low high side_low side_high
        }
        if {$side_high >= $across_dbu - $reach && $side_low <= $across_dbu + $reach} {
          lappend blocked [list [expr {$low - $clear}] [expr {$high + $clear}]]
        }
      }
    }
  }

  set free {}
  foreach track [lsort -integer $tracks] {
    if {$track < $start} {
      continue
    }
    set open 1
    foreach span $blocked {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
        set open 0
        break
      }
    }
    lappend free [list $track $open]
  }

  # Take every second track, moving on past any blocked one
  set slot 0
  foreach name $names {
    while {![lindex $free $slot 1]} {
      incr slot
    }
    if {$name ne ""} {
      set along [expr {[lindex $free $slot 0] / double($dbu)}]
      if {$edge eq "west"} {
        place_pin -pin_name $name -layer $layer_name -location [list $across $along] -pin_size [list $length $width]
      } else {
        place_pin -pin_name $name -layer $layer_name -location [list $along $across] -pin_size [list $width $length]
      }
    }
    incr slot 2
  }
}

# Notch west edge: clock and reset at the corner, then the stamp ingress
# An empty name leaves a free slot, to keep the clock apart from its neighbours.
notch_pins [concat clk {} rst_n raster_valid raster_ready [bus raster_quad_mask 4] \
  [bus raster_stamp_x 12] [bus raster_stamp_y 12]] M4 west 1.0

# Notch south edge: tickets, from the corner east
notch_pins [concat ticket_valid [bus ticket_ready 4] [bus ticket_slot 9]] M5 south 1.0

# West edge: retire and release, at the foot of the north arm beside the retire queue
set arm_foot [expr {$notch_y + 1.0}]
set_io_pin_constraint -region left:$arm_foot-[expr {$arm_foot + 8.0}] -group -order -pin_names [concat \
  release_valid [bus release_slot 9] retire_credit retire_valid [bus retire_slot 9]]

# South edge: register bus and scan, across the centre channel
set south_pins [concat \
  s_axi_aclk s_axi_aresetn \
  s_axi_awvalid s_axi_awready [bus s_axi_awaddr 12] s_axi_wvalid s_axi_wready [bus s_axi_wdata 32] \
  [bus s_axi_wstrb 4] s_axi_bvalid s_axi_bready [bus s_axi_bresp 2] s_axi_arvalid s_axi_arready \
  [bus s_axi_araddr 12] s_axi_rvalid s_axi_rready [bus s_axi_rdata 32] [bus s_axi_rresp 2] \
  scan_en test_mode [bus scan_in 16] [bus scan_out 16]]

set_io_pin_constraint -region bottom:$centre_west-$centre_east -pin_names $south_pins

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# Keep an earlier order along the south edge, where one is named
# The placer orders a group without -order by wire length, which moves with
# the floorplan and the netlist, and the group does not fit on one layer as
# -order would need. The released pin table (PIN_ORDER_TABLE), which chip
# integration holds the top to, gives each pin's place and layer, and the
# pins are put back there. An earlier layout of another outline
# (PIN_ORDER_DEF) gives only the order, and the places that the placer chose
# are dealt out again in it.
set earlier {}
if {[info exists ::env(PIN_ORDER_DEF)] && $::env(PIN_ORDER_DEF) ne ""} {
  set order_source $::env(PIN_ORDER_DEF)
  set file [open $order_source]
  set text [read $file]
  close $file
  foreach entry [split [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]] ";"] {
    if {[regexp {^\s*(?:PINS \d+\s*)?-\s+(\S+)\s+\+ NET} $entry -> name] &&
        [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $entry -> x y]} {
      dict set earlier [string map {\\ ""} $name] $x
    }
  }
} elseif {[info exists ::env(PIN_ORDER_TABLE)] && $::env(PIN_ORDER_TABLE) ne ""} {
  set order_source $::env(PIN_ORDER_TABLE)
  set file [open $order_source]
  set lines [split [read $file] \n]
  close $file

  # Read the rows of the south edge's table, from its heading to the next
  set section ""
  set released {}
  foreach line $lines {
    if {[regexp {^([A-Z][a-z]+( [a-z]+)*) edge$} $line -> heading]} {
      set section $heading
    } elseif {$section eq "South" && [regexp {^\d+\s+(\S+)\s+(M\d+)\s+([0-9.]+)$} $line -> name layer x]} {
      dict set released $name [list $layer [expr {round($x * [$block getDbUnitsPerMicron])}]]
    }
  }
  if {[llength $south_pins] != [dict size $released]} {
    error "pins: $order_source gives [dict size $released] south edge pins, the top has [llength $south_pins]"
  }

  # Take each layer's pin shape from the placer's pins
  foreach name $south_pins {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set shape([[$box getTechLayer] getName]) [list [expr {[$box xMax] - [$box xMin]}] [$box yMin] [$box yMax]]
  }

  # Put each pin back at its released place and layer
  set tech [[ord::get_db] getTech]
  foreach name $south_pins {
    if {![dict exists $released $name]} {
      error "pins: $order_source has no pin $name"
    }
    lassign [dict get $released $name] layer centre
    if {![info exists shape($layer)]} {
      error "pins: no pin of the south edge is on $layer"
    }
    lassign $shape($layer) width y1 y2
    set bterm [$block findBTerm $name]
    set status [[lindex [$bterm getBPins] 0] getPlacementStatus]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set x1 [expr {$centre - $width / 2}]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 [expr {$x1 + $width}] $y2
    $bpin setPlacementStatus $status
  }
  puts "pins: [llength $south_pins] south edge pins put back at their places in $order_source"
}
if {[dict size $earlier] > 0} {
  # Collect the pins in the earlier order and the places in order along x
  set names {}
  set places {}
  foreach name $south_pins {
    if {![dict exists $earlier $name]} {
      error "pins: $order_source has no pin $name"
    }
    lappend names [list $name [dict get $earlier $name]]
    set bpins [[$block findBTerm $name] getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
      error "pins: the pin $name is not one shape"
    }
    set bpin [lindex $bpins 0]
    set box [lindex [$bpin getBoxes] 0]
    lappend places [list [expr {[$box xMin] + [$box xMax]}] [$box getTechLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
  }
  set names [lsort -integer -index 1 $names]
  set places [lsort -integer -index 0 $places]

  # Deal the places out again
  foreach pair $names place $places {
    set bterm [$block findBTerm [lindex $pair 0]]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    lassign $place centre layer x1 y1 x2 y2 status
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus $status
  }
  puts "pins: [llength $names] south edge pins dealt out in the order of $order_source"
}
