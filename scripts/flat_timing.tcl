# Flat timing of one mode and corner

set summary [open $::env(FLAT_SUMMARY) w]
set started [clock seconds]

# Report progress in the log
proc progress {text} {
  puts "flat timing: $text ([expr {[clock seconds] - $::started}] s)"
  flush stdout
}

# Read the corner's cells and macros
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
progress "[llength $::env(FLAT_LIBS)] libraries read"

# Read every level's netlist and link the top
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)
set leaf_count [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]
puts $summary "cells $leaf_count"
progress "$::env(FLAT_TOP) linked, $leaf_count cells"

# Annotate each partition copy under its instance, then the top, then the
# nets that cross a partition pin. The timer does not join a net's networks
# across a partition pin and leaves the far side's loads without wire, so the
# driver writes each such net as one network from both levels, read last.
proc read_parasitics {} {
  foreach {instance spef} $::env(FLAT_SPEFS) {
    if {$instance eq "-"} {
      set read [read_spef $spef]
    } else {
      set read [read_spef -path $instance $spef]
    }
    if {!$read} {
      error "read_spef did not read $spef"
    }
  }
}
read_parasitics
foreach {instance spef} $::env(FLAT_SPEFS) {
  puts $summary "spef $instance $spef"
}
progress "[expr {[llength $::env(FLAT_SPEFS)] / 2}] parasitics files read"

# Constrain the mode, with the tree built
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDCS) {
  read_sdc $sdc
}
progress "mode $::env(FLAT_MODE) constrained"

# Read the parasitics again, because a port load set after them is timed
# without them until then
read_parasitics
progress "parasitics read again after the port loads"

# Sort the drivers without parasitics. A driver whose net reaches no load has
# no wire in the layout and is harmless.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set bare {}
set dangling 0
set partial {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section bare
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "bare"} {
      # A driver may be a top port, such as an unread address bit
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
          error "unannotated driver $name is neither a pin nor a port"
        }
        set pin [sta::get_port_pin $port]
      }
      set loads 0
      set net [$pin net]
      if {$net ne "NULL"} {
        set loads [llength [sta::net_load_pins [$net highest_connected_net]]]
      }
      if {$loads} {
        lappend bare $name
      } else {
        incr dangling
      }
    } elseif {$section eq "partial"} {
      lappend partial $name
    }
  }
}
puts $summary "annotation bare [llength $bare] partial [llength $partial] dangling $dangling"
foreach name [lrange $bare 0 9] {
  puts $summary "bare $name"
}
foreach name [lrange $partial 0 9] {
  puts $summary "partial $name"
}
progress "[llength $bare] drivers without parasitics, [llength $partial] with some loads missing, $dangling dangling"

# Time the corner's check and keep the report
set delay $::env(FLAT_DELAY)
report_checks -path_delay $delay -group_path_count $::env(FLAT_PATHS) -fields {slew cap fanout} -digits 1 \
  > $::env(FLAT_REPORT)
puts $summary "unit [sta::time_ui_sta 1]"
puts $summary "slack $delay [sta::worst_slack -$delay] [sta::total_negative_slack -$delay]"
set count 0
foreach path_end [find_timing_paths -path_delay $delay -group_path_count $::env(FLAT_PATHS) -sort_by_slack] {
  if {[incr count] > $::env(FLAT_PATHS)} {
    break
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set clock none
  set endpoint_clock [get_property $path_end endpoint_clock]
  if {$endpoint_clock ne "" && $endpoint_clock ne "NULL"} {
    set clock [get_name $endpoint_clock]
  }
  puts $summary "path [get_property $path_end slack] $clock $start $end"
}
progress "$delay paths written to $::env(FLAT_REPORT)"

# Time the port groups of each partition copy
# The worst path through a group's pins is taken in path group clk first.
# Failing that, the line names a path of another group, an unconstrained
# path or none, so that the driver can tell why the group was not timed.
if {[info exists ::env(FLAT_GROUPS)]} {
  set groups [open $::env(FLAT_GROUP_PATHS) w]
  set group_modules {}
  foreach {module group patterns} $::env(FLAT_GROUPS) {
    lappend group_modules $module
  }
  foreach instance [get_cells *] {
    set module [get_property $instance ref_name]
    if {$module ni $group_modules} {
      continue
    }
    set name [get_full_name $instance]
    set grouped {}
    foreach {group_module group patterns} $::env(FLAT_GROUPS) {
      if {$group_module ne $module} {
        continue
      }

      # Gather the group's pins by direction
      set directed [dict create input {} output {}]
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $name/$pattern] {
          dict lappend directed [get_property $pin direction] $pin
          lappend grouped [get_full_name $pin]
        }
      }
      if {![llength [dict get $directed input]] && ![llength [dict get $directed output]]} {
        puts $groups [join [list group $name $module $group none 0 nopins - - -] "\t"]
        continue
      }

      # Take the worst path through the pins of each direction
      foreach direction {input output} {
        set pins [dict get $directed $direction]
        if {![llength $pins]} {
          continue
        }
        set status timed
        set path_ends [find_timing_paths -path_delay max -through $pins -path_group clk -group_path_count 1]
        if {![llength $path_ends]} {
          set status other
          set path_ends [find_timing_paths -path_delay max -through $pins -group_path_count 1]
        }
        if {![llength $path_ends]} {
          set status unconstrained
          set path_ends [find_timing_paths -path_delay max -through $pins -unconstrained -group_path_count 1]
        }
        if {![llength $path_ends]} {
          puts $groups [join [list group $name $module $group $direction [llength $pins] nopath - - -] "\t"]
          continue
        }
        set path_end [lindex $path_ends 0]
        set slack [get_property $path_end slack]
        if {$status eq "unconstrained"} {
          set slack -
        }
        puts $groups [join [list group $name $module $group $direction [llength $pins] $status $slack \
          [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]] "\t"]
      }
    }

    # List the pins that no group takes, and those that two take
    set taken [dict create]
    foreach pin $grouped {
      dict incr taken $pin
    }
    foreach pin [get_pins $name/*] {
      set pin_name [get_full_name $pin]
      set count [expr {[dict exists $taken $pin_name] ? [dict get $taken $pin_name] : 0}]
      if {$count != 1} {
        puts $groups [join [list pin $name $module [get_property $pin direction] $count $pin_name] "\t"]
      }
    }
    progress "port groups of $name timed"
  }
  puts $groups done
  close $groups
}
puts $summary done
close $summary
