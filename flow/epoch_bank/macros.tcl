# Epoch bank macros

# Each table has two macros, stacked from the south edge in index order. The
# issue table stands against the west edge in MY and the retire table against
# the east edge in R0, so that every macro's pins face the logic in the middle.
set macro_width 8.360
set macro_height 33.600

# Stacked macros stand 1.08 um apart, inside the row halo, so that each one's
# grid reaches the supply bars along its edges.
set macro_pitch [expr {$macro_height + 1.080}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {g_half\\?\[(\d)\\?\]\.u_(issue|retire)} [$inst getName] -> half table]} {
    error "floorplan: no place for macro [$inst getName]"
  }
  set y [expr {$core_lly + $half * $macro_pitch}]
  if {$table eq "issue"} {
    set x $core_llx
    $inst setOrient MY
  } else {
    set x [expr {$core_urx - $macro_width}]
    $inst setOrient R0
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  align_macro_pins $inst [expr {$table eq "issue" ? "ceil" : "floor"}] ceil
  lassign [$inst getLocation] x y
  puts "floorplan: [$inst getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]"
}
