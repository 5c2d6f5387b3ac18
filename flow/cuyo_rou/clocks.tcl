# Partition clock arrivals

# Report the clock arrival at each partition's pin, at both corners
# A partition adds its own tree behind the pin, as its timing view states, so
# these arrivals sit earlier than the top's registers by about that much.
proc report_partition_clocks {stage} {
  set out [open $::env(REPORTS_DIR)/${stage}_partition_clocks.txt w]
  foreach pin [get_pins {u_bank*/clk u_slot_tracker/clk}] {
    set line [get_full_name $pin]
    foreach corner {slow fast} {
      with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
      if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "clocks: no rising arrival of clk at [get_full_name $pin]"
      }
      append line [format "  %s %s to %s ps" $corner $early $late]
    }
    puts $out $line
    puts "$stage: clock pin $line"
  }
  close $out
}
