# Top scan chain stitch

set block [ord::get_db_block]
set core [$block getCoreArea]

# Sort the top's scan flops by clock
# Chains 12 to 14 take the clk registers and the spare flops, and chain 15
# the s_axi_aclk registers, so that no chain crosses between the clocks.
set core_clock [[$block findBTerm clk] getNet]
set bus_clock [[$block findBTerm s_axi_aclk] getNet]
set core_flops {}
set bus_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq $core_clock} {
    lappend core_flops $inst
  } elseif {$clock eq $bus_clock} {
    lappend bus_flops $inst
  } else {
    error "scan stitch: [$inst getName] is clocked by neither clk nor s_axi_aclk"
  }
}

# Order flops in a serpentine over columns
# Each column is walked away from the scan ports' edge and back, so that a
# chain starts and ends near the ports.
proc serpentine {flops columns} {
  global core
  set column_width [expr {double([$core dx]) / $columns}]
  set toward_edge [expr {$::env(SCAN_PORT_EDGE) eq "top" ? 1 : -1}]
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $column_width))}]
    set along [expr {($column % 2 == 0 ? -1 : 1) * $toward_edge * $y}]
    lappend keyed [list $column $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Cut an order into balanced chains and wire them
# A synchronizer's first stage never ends a chain: it swaps with the flop
# before it.
proc stitch {order first_chain chains} {
  set block [ord::get_db_block]
  set total [llength $order]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [lrange $order [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    if {[string match $::env(SCAN_NO_END) [[lindex $flops end] getName]]} {
      set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }
    set port [expr {$first_chain + $chain}]

    # Feed the first flop from its scan input
    set in_port [$block findBTerm "scan_in\[$port\]"]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$port\]"]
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

    # Drive the scan output, through its buffer if it has one
    set out_port [$block findBTerm "scan_out\[$port\]"]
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
    puts "scan stitch: chain $port has [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  }
}

stitch [serpentine $core_flops 12] 12 3
stitch [serpentine $bus_flops 4] 15 1

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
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
