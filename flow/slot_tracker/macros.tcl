# Slot tracker macros

# The slot store's eight macros hang from the north edge in four columns, two
# high, one column for each row of slots (slot bits [8:7]), with the word's
# lower half on top. The outer columns stand against the west edge in MY and
# the east edge in R0, and the middle two back to back, so that every macro's
# pins face one of the two logic areas between them. The slot state, release
# and port logic fill the full-width rows to the south, next to the ports.
set macro_width 8.360
set macro_height 33.600

# Stacked macros stand 1.08 um apart, inside the row halo, so that each one's
# grid reaches the supply bars along its edges.
set macro_pitch [expr {$macro_height + 1.080}]
set middle [expr {$site_width * round(($core_llx + $core_urx) / 2 / $site_width)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {g_row\\?\[(\d)\\?\]\.u_(lower|upper)} [$inst getName] -> row half]} {
    error "floorplan: no place for macro [$inst getName]"
  }
  set y [expr {$core_ury - $macro_height - ($half eq "lower" ? 0 : $macro_pitch)}]
  switch $row {
    0 { set x $core_llx; set orient MY }
    1 { set x [expr {$middle - $macro_width}]; set orient R0 }
    2 { set x $middle; set orient MY }
    3 { set x [expr {$core_urx - $macro_width}]; set orient R0 }
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  align_macro_pins $inst [expr {$row in {0 2} ? "ceil" : "floor"}] floor
  lassign [$inst getLocation] x y
  puts "floorplan: [$inst getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient"
}
