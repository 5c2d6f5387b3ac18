# Spare cells

set spare_flop SDFHx1_ASAP7_75t_$::env(PRIMARY_SUFFIX)
set spare_gates [lmap kind {BUFx4f INVx2 NAND2x1 NOR2x1} { string cat $kind _ASAP7_75t_$::env(PRIMARY_SUFFIX) }]
set spare_tie TIELOx1_ASAP7_75t_$::env(PRIMARY_SUFFIX)

# Free stretches of the rows inside a box, on whole sites, as {y orient x_from x_to}
proc free_stretches {box} {
  set block [ord::get_db_block]
  lassign $box llx lly urx ury
  set stretches {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $lly || [$row_box yMax] > $ury || [$row_box xMax] <= $llx || [$row_box xMin] >= $urx} {
      continue
    }
    set taken {}
    foreach inst [$block getInsts] {
      set inst_box [$inst getBBox]
      if {[$inst isPlaced] && [$inst_box yMin] == [$row_box yMin] && ![[$inst getMaster] isBlock]} {
        lappend taken [list [$inst_box xMin] [$inst_box xMax]]
      }
    }
    set site [[$row getSite] getWidth]
    set row_x [$row_box xMin]
    set x [expr {$row_x + $site * int(ceil(max(0, $llx - $row_x) / double($site)))}]
    set row_end [expr {$row_x + $site * ((min($urx, [$row_box xMax]) - $row_x) / $site)}]
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span from to
      if {$from > $x} {
        lappend stretches [list [$row_box yMin] [$row getOrient] $x [expr {min($from, $row_end)}]]
      }
      set x [expr {max($x, $to)}]
    }
    if {$x < $row_end} {
      lappend stretches [list [$row_box yMin] [$row getOrient] $x $row_end]
    }
  }
  return $stretches
}

# Make one group of spares and pack it into the rows of a box, from its south edge
# Flops take the clock and the scan enable, and their scan inputs
# are wired when the chains are stitched. Every other input is tied low, by
# one tie cell for each eight spares. Gates and ties are kept from repair.
# Flops are not, because the clock tree builder stops at a kept flop.
proc place_spares {group box flops gates_each} {
  global spare_flop spare_gates spare_tie
  set db [ord::get_db]
  set block [ord::get_db_block]
  set cells {}
  for {set index 0} {$index < $flops} {incr index} {
    lappend cells flop_$index $spare_flop
  }
  set index 0
  foreach gate $spare_gates {
    for {set count 0} {$count < $gates_each} {incr count} {
      lappend cells gate_$index $gate
      incr index
    }
  }
  set loads [expr {[llength $cells] / 2}]
  for {set index 0} {$index < ($loads + 7) / 8} {incr index} {
    lappend cells tie_$index $spare_tie
  }

  # Pack the cells
  set stretches [lsort -integer -index 0 [free_stretches $box]]
  set stretch 0
  lassign [lindex $stretches 0] y orient x end
  set spares {}
  foreach {name master_name} $cells {
    set master [$db findMaster $master_name]
    set width [$master getWidth]
    while {$x + $width > $end} {
      incr stretch
      if {$stretch >= [llength $stretches]} {
        error "spares: no room left for the $group group"
      }
      lassign [lindex $stretches $stretch] y orient x end
    }
    set inst [odb::dbInst_create $block $master spare_${group}_$name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend spares $inst
    set x [expr {$x + $width}]
  }

  # Wire the clock, the scan enable and the ties
  set clock_net [[$block findBTerm clk] getNet]
  set scan_enable [[$block findBTerm scan_en] getNet]
  # Name each tie's net apart from the cell, since a netlist can't hold a
  # wire and an instance of one name.
  set ties [lrange $spares $loads end]
  set tie_nets {}
  foreach tie $ties {
    set net [odb::dbNet_create $block spare_${group}_low_[llength $tie_nets]]
    [$tie findITerm L] connect $net
    $tie setDoNotTouch 1
    lappend tie_nets $net
  }
  set load 0
  foreach inst [lrange $spares 0 $loads-1] {
    set tie_net [lindex $tie_nets [expr {$load / 8}]]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$pin eq "SE"} {
        $iterm connect $scan_enable
      } elseif {[$iterm isInputSignal] && $pin ne "SI"} {
        $iterm connect $tie_net
      }
    }
    if {![string match flop_* [lindex $cells [expr {2 * $load}]]]} {
      $inst setDoNotTouch 1
    }
    incr load
  }
  puts "spares: $group group of $flops flops, [expr {$loads - $flops}] gates and [llength $ties] ties"
}

# Place the three groups
# The centre group serves a relay stage at the moved retire and release
# pins, the west group a relay stage beside the retire queue, and the corner
# group the raster and ticket registers. Each box starts at its spot and
# reaches far enough to hold its group.
proc box_um {llx lly urx ury} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list $llx $lly $urx $ury] { expr {round($value * $dbu)} }]
}
set halo $::env(PARTITION_HALO)
place_spares centre [box_um [expr {$centre_west + $halo}] $core_south [expr {$centre_east - $halo}] \
  [expr {$core_south + 12}]] 24 12
place_spares west [box_um $core_west $arm_south [expr {$tracker_west - $halo}] [expr {$arm_south + 12}]] 24 12
place_spares corner [box_um [expr {$notch_west - 8}] $arm_south $notch_west [expr {$arm_south + 6}]] 8 4
