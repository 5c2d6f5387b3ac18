# Slot tracker pins

proc bus {name first count} {
  set bits {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# The east edge faces the hub: free slots, records, status, clock and reset.
# The south edge faces the channel. From west to east it holds the retire
# lookups and releases, which run on to the west strip, then for each bank in
# turn its record fields and its wakes, then scan.
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# Hub interface, from south to north
set_io_pin_constraint -region right:[expr {0.04 * $height}]-[expr {0.96 * $height}] -group -order \
  -pin_names [concat status_error [bus status_error_kind 0 2] [bus status_error_slot 0 9] \
  [bus status_live 0 10] alloc_valid [bus alloc_slot 0 9] alloc_take rst_n clk \
  record_valid [bus record_slot 0 9] [bus record_data 0 128]]

# Retire lookup and release
set_io_pin_constraint -region bottom:[expr {0.02 * $width}]-[expr {0.14 * $width}] -group -order \
  -pin_names [concat lookup_valid [bus lookup_slot 0 9] release_valid [bus release_slot 0 9]]

# Records out and wakes in, bank by bank
for {set bank 0} {$bank < 4} {incr bank} {
  set start [expr {(0.15 + 0.19 * $bank) * $width}]
  set names [concat [bus entry_index [expr {11 * $bank}] 11] [bus entry_ticket [expr {8 * $bank}] 8] \
    [bus entry_covered $bank 1] [bus wake_valid $bank 1] [bus wake_slot [expr {9 * $bank}] 9]]
  if {$bank == 0} {
    set names [concat entry_valid $names]
  }
  set_io_pin_constraint -region bottom:$start-[expr {$start + 0.18 * $width}] -group -order -pin_names $names
}

# Scan
set_io_pin_constraint -region bottom:[expr {0.92 * $width}]-[expr {0.98 * $width}] -group -order \
  -pin_names [concat scan_en test_mode [bus scan_in 0 4] [bus scan_out 0 4]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
