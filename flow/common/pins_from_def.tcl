# Pins copied from a routed layout

proc copy_pins_from_def {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} {
    error "pins: $path gives no units"
  }
  if {$dbu % $units} {
    error "pins: $path has $units units a micron, which $dbu does not divide"
  }
  set scale [expr {$dbu / $units}]
  set start [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text]
  if {$start < 0 || $end < 0} {
    error "pins: $path has no PINS section"
  }
  set copied {}
  foreach entry [split [string range $text $start $end] ";"] {
    if {![regexp {^\s*(?:PINS \d+\s*)?-\s+(\S+)\s+\+ NET} $entry -> name]} {
      continue
    }
    # Leave supply pins to the level's own power grid
    if {![regexp {\+ USE SIGNAL} $entry]} {
      continue
    }
    set name [string map {\\ ""} $name]
    if {[regexp -all {\+ LAYER} $entry] != 1 ||
        ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2] ||
        ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> status px py orient] ||
        $orient ne "N"} {
      error "pins: the pin $name of $path is not one placed rectangle in orientation N"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: $path has a pin $name, which the netlist lacks"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set box [list [expr {($px + $x1) * $scale}] [expr {($py + $y1) * $scale}] \
      [expr {($px + $x2) * $scale}] [expr {($py + $y2) * $scale}]]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
    # The database calls DEF's FIXED status FIRM
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    lappend copied $name
  }
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $copied} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "pins: $path has no pin for [llength $missing] ports, first [lindex $missing 0]"
  }
  puts "pins: [llength $copied] signal pins copied from $path"
}

copy_pins_from_def $::env(PINS_DEF)
