# Epoch bank pins

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# All ports are on the north edge, which faces the channel. From west to east:
# scan, the hub's quads and results over the issue table, clock and reset,
# then retires and wakes over the retire table, which they write.
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set scan_end [expr {0.06 * $width}]
set hub_end [expr {0.56 * $width}]
set clock_end [expr {0.64 * $width}]
set retire_end [expr {0.96 * $width}]

# Scan
set_io_pin_constraint -region top:[expr {0.02 * $width}]-$scan_end -group -order \
  -pin_names {scan_en test_mode scan_in[0] scan_out[0] scan_in[1] scan_out[1]}

# Hub interface
set_io_pin_constraint -region top:$scan_end-$hub_end -group -order -pin_names [concat \
  quad_valid quad_covered quad_credit [bus quad_index 11] [bus quad_slot 9] \
  result_valid result_wait [bus result_ticket 8] [bus waiter_free 2] \
  [bus cfg_hold_limit 8] status_hold status_ready [bus status_occupancy 8]]

# Clock and reset
set_io_pin_constraint -region top:$hub_end-$clock_end -group -order -pin_names {rst_n clk}

# Retire interface
set_io_pin_constraint -region top:$clock_end-$retire_end -group -order -pin_names [concat \
  retire_valid [bus retire_index 11] [bus retire_ticket 8] wake_valid [bus wake_slot 9]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
