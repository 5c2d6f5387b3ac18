# Points of stepping A1

# Report the slack through the points that the change joins
proc report_points {stage} {
  set out [open $::env(REPORTS_DIR)/a1_points_$stage.txt w]
  foreach {point arguments} {
    "ingress enable into raster_ready" {-through _07613_/D}
    "raster_ready" {-to u_hub.raster_ready$_SDFF_PP0_/D}
    "core reset into raster_ready" {-through _07613_/B}
    "CTRL[2] write data" {-from u_reg_bus.access_data[2]$_DFFE_PP_/CLK}
    "CTRL write enable" {-through _07571_/Y}
    "ERROR_LAST[31]" {-from u_reg_core.error_seen$_SDFFE_PP0P_/CLK}
    "read data bit 0" {-to u_reg_core.read_data[0]$_DFFE_PP_/D}
    "read data bit 1" {-to u_reg_core.read_data[1]$_DFFE_PP_/D}
    "read data bit 2" {-to u_reg_core.read_data[2]$_DFFE_PP_/D}
  } {
    set line [format "%-34s" $point]
    foreach delay {max min} {
      set paths [find_timing_paths {*}$arguments -path_delay $delay]
      if {[llength $paths] == 0} {
        error "a1: no path for $point"
      }
      append line [format "  %s %7.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] \
        [get_property [lindex $paths 0] slack]]
    }
    puts $out $line
    puts "a1 $stage: $line"
  }
  close $out
}
