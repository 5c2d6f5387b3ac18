# Spare map of stepping A1

read_db $::env(A1_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Functions by the name of the net that each spare drives
array set function {
  enable_far      "CTRL write enable, buffered towards the next state"
  data_far        "CTRL[2] write data, inverted, buffered towards the next state"
  enable_far_n    "CTRL write enable, inverted"
  stop_hold       "holds ERROR_STOP while CTRL is not written"
  stop_write      "takes CTRL[2] at a write of CTRL"
  stop_next_n     "next ERROR_STOP, inverted"
  stop_next       "clears ERROR_STOP at a core reset"
  stop            "ERROR_STOP, from the flop's QN"
  ingress_stop_n  "ERROR_STOP and ERROR_LAST[31], inverted"
  ingress_allow_n "ingress enable into raster_ready, low while the stop holds"
  id_bit_0        "read data bit 0, with ID bit 0 now 0"
  id_bit_1_n      "read data bit 1, inverted"
  id_bit_1        "read data bit 1, with ID bit 1 now 1"
  ctrl_word_n     "CTRL addressed, inverted"
  ctrl_bit_2      "CTRL[2] read back"
  read_2_n        "read data bit 2, inverted"
  read_2_new      "read data bit 2, with CTRL[2]"
}

# List each spare whose inputs have left the tie nets
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match spare_*_tie_* $name]} {
    continue
  }
  set inputs {}
  set used 0
  set output ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set output [$net getName]
    } elseif {$pin ni {CLK SE SI}} {
      lappend inputs "$pin [$net getName]"
      if {![string match spare_*_low_* [$net getName]]} {
        set used 1
      }
    }
  }
  if {!$used} {
    continue
  }
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set role "ERROR_STOP register (CTRL\[2\]), no reset or enable of its own"
  } elseif {[regexp {^a1_(.*)$} $output -> key] && [info exists function($key)]} {
    set role $function($key)
  } else {
    set role "drives $output"
  }
  set box [$inst getBBox]
  lappend rows [list $name [[$inst getMaster] getName] \
    [format "%.3f, %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    $role [join $inputs ", "] $output]
}

# Write the table
set out [open $::env(A1_TABLE) w]
puts $out ".. list-table:: Spares used by A1 of the $::env(A1_REVISION) revision ([llength $rows] cells)"
puts $out "   :header-rows: 1"
puts $out ""
foreach header {spare cell "place (um)" "function in A1" inputs output} {
  puts $out [expr {$header eq "spare" ? "   * - $header" : "     - $header"}]
}
foreach row [lsort -index 0 -dictionary $rows] {
  set first 1
  foreach field $row {
    puts $out [expr {$first ? "   * - ``[lindex $row 0]``" : "     - $field"}]
    set first 0
  }
}
close $out
puts "spare table: [llength $rows] spares used, written to $::env(A1_TABLE)"
