# Scan chain stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set chains $::env(SCAN_CHAINS)

# Order the scan flops in a serpentine over columns
# Columns run along the scan ports' edge, four to a chain, and each column is
# walked away from that edge and back, so chains start and end near it.
set columns [expr {4 * $chains}]
set column_width [expr {double([$core dx]) / $columns}]
set toward_edge [expr {$::env(SCAN_PORT_EDGE) eq "top" ? 1 : -1}]
set keyed {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $column_width))}]
  set along [expr {($column % 2 == 0 ? -1 : 1) * $toward_edge * $y}]
  lappend keyed [list $column $along $inst]
}
set order {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend order [lindex $entry 2]
}

# Move a synchronizer's first stage off the end of a chain
proc last_fit {flops} {
  set last [expr {[llength $flops] - 1}]
  if {[string match $::env(SCAN_NO_END) [[lindex $flops $last] getName]]} {
    set flops [lreplace $flops $last-1 $last [lindex $flops $last] [lindex $flops $last-1]]
  }
  return $flops
}

# Cut the order into balanced chains and wire them
# The chain order goes to a report, one flop a line from scan_in to scan_out,
# for the shift simulation.
set total [llength $order]
set chain_report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set flops [last_fit [lrange $order $first $last]]

  # Feed the first flop from scan_in
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $previous
  }

  # Link each flop's SI to the QN of the one before
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # Drive scan_out from the last flop, through the output's own buffer if it has one
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [[$out_port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [[$driver getMaster] findMTerm A] ne "NULL"} {
    [$driver findITerm A] connect $previous
  } else {
    $out_port disconnect
    $out_port connect $previous
  }
  puts $chain_report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $flops]"
  foreach flop $flops {
    puts $chain_report [$flop getName]
  }
  puts "scan stitch: chain $chain has [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $chain_report

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}
