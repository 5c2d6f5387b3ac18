# Placed partition checks

set_thread_count $::env(NUM_CORES)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LOAD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Note every query of the constraints that matches nothing
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query unchecked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [unchecked_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}

# Read the constraints in each mode and find what they leave untimed
foreach mode {layout func shift} {
  if {$mode eq "layout"} {
    unset -nocomplain ::env(SIGNOFF_MODE)
  } else {
    set ::env(SIGNOFF_MODE) $mode
  }
  set unmatched {}
  read_sdc $::env(SDC_FILE)
  foreach miss $unmatched {
    lappend failures "$mode: constraint matches nothing: $miss"
  }
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops]} {
    lappend failures "$mode: unconstrained endpoints, unclocked registers or loops (listed above)"
  }
  puts "check: constraints read in mode $mode"
}

# Macros lie inside the core, apart, placed and in an allowed orientation
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed in place ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni $::env(MACRO_ORIENTATIONS)} {
    lappend failures "macro $name stands in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "check: [llength $macros] macros"

# Cells are legally placed
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# Every supply pin is on its net and the grid reaches every cell
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins are not on a net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid of $net: $message"
  }
  set pins 0
  foreach port [$block getBTerms] {
    if {[[$port getNet] getName] ne $net} {
      continue
    }
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq $::env(SUPPLY_PIN_LAYER)} {
          incr pins
        }
      }
    }
  }
  if {$pins == 0} {
    lappend failures "$net has no pin on $::env(SUPPLY_PIN_LAYER)"
  }
}

# Report
if {[llength $failures]} {
  foreach failure $failures {
    puts "check failed: $failure"
  }
  error "[llength $failures] checks of $::env(DESIGN_NAME) failed"
}
puts "check: $::env(DESIGN_NAME) passed"
