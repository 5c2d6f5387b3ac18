# Test block pins

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set moved_pins [concat sum_out\[0\] ready \
  [lrange [bus sum_out 3] 1 end]]

# Place the group on the south edge
set die_south [[$block getDieArea] yMin]
foreach name $moved_pins {
  place_pin -pin_name $name -layer M5 -location {0 0} -pin_size {0.024 0.1}
}
