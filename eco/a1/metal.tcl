# Stepping A1 in metal

set ::env(LOAD_DB) $::env(A1_START_DB)
set ::env(TIMING_CORNERS) {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
foreach sdc $::env(A1_EXTRA_SDC) {
  read_sdc $sdc
}
source $::env(FLOW_DIR)/cuyo_rou/clocks.tcl
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Record every cell and every net's connections, by name
proc cell_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $record
}

proc net_ends {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    lappend ends [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend ends [$bterm getName]
  }
  return [lsort $ends]
}

proc net_record {} {
  set record [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set record [$net getName] [net_ends $net]
    }
  }
  return $record
}

# Time the start on its own wires
read_spef $::env(A1_START_SPEF)
puts [format "a1 start: setup worst %.1f ps, hold worst %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
source eco/a1/points.tcl
report_points start
set start_cells [cell_record]
set start_nets [net_record]

# Find a pin of the start netlist, and its net
proc start_iterm {name} {
  lassign [split $name /] inst_name pin
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "a1: no cell $inst_name in the start database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "a1: $name is not connected in the start database"
  }
  return $iterm
}

proc start_net {name} {
  return [[start_iterm $name] getNet]
}

# Follow a net back through the buffers that layout repair added
# Repair names its buffers by its own prefixes, never as synthesis does.
proc source_net {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {[string match _* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Check that a net of the start netlist is the one the patch expects
proc expect_same_net {what args} {
  set nets [lsort -unique [lmap name $args { [source_net [start_net $name]] getName }]]
  if {[llength $nets] != 1} {
    error "a1: $what is not one net: $args give $nets"
  }
}

# Signals of A0 that the change joins
# Each is named by a pin of the start netlist and checked against a second
# pin where the start netlist has one, so that a rebuilt A0 with other
# logic stops the change here rather than in the proofs.
expect_same_net "the ingress enable into the raster ready" load_slew1470/A _07573_/A1 _07574_/A1
expect_same_net "the CTRL write enable" _07571_/Y _07574_/A2 _07576_/B2
expect_same_net "the inverted CTRL write enable" _07572_/Y _07573_/A2 _07576_/A2
expect_same_net "the core reset of the raster ready" _07613_/B _07576_/C
expect_same_net "the word decode of registers 0 to 3" _06396_/Y _06751_/B
expect_same_net "the word 1 term of CTRL" _06700_/Y _07571_/B
expect_same_net "the decode of offset 0" _06751_/Y _06757_/A
expect_same_net "the inverted decode of offset 0" _06752_/Y _06864_/A
expect_same_net "the value of read data bit 0" _06757_/Y load_slew1769/A
expect_same_net "the value term of read data bit 1" _06765_/Y _06766_/B
expect_same_net "the value term of read data bit 2" _06768_/Y _06772_/A1
set signal(ingress_enable_n) [start_net load_slew1470/A]
set signal(error_seen) [start_net _06913_/Y]
set signal(write_enable) [start_net _07571_/Y]
set signal(write_enable_n) [start_net _07572_/Y]
set signal(data_n) [start_net u_reg_bus.access_data\[2\]\$_DFFE_PP_/QN]
set signal(reset) [start_net _07613_/B]
set signal(words_0_3) [start_net _06751_/B]
set signal(word_1_of_4) [start_net _07571_/B]
set signal(word_0_n) [start_net _06752_/Y]
set signal(read_0) [start_net load_slew1769/A]
set signal(word_0) [start_net _06757_/A]
set signal(read_1_term) [start_net _06765_/Y]
set signal(read_2) [start_net _06772_/A1]
foreach {name pin} {error_seen_n u_reg_core.error_seen$_SDFFE_PP0P_/QN} {
  if {[[start_net _06913_/A] getName] ne [[start_net $pin] getName]} {
    error "a1: _06913_ does not invert $pin"
  }
}

# Loads that the change takes over
# Each moves from its A0 net to the output of the last gate of its function.
set load(ingress) [start_iterm load_slew1470/A]
set load(read_0) [start_iterm load_slew1769/A]
set load(read_1) [start_iterm _06766_/B]
set load(read_2) [start_iterm _06772_/A1]

# Functions of the change, as {name cell inputs output place}
# Inputs and outputs name a signal of A0, the spare flop's QN (stop_n), the
# output of another gate, or a load taken over (load:NAME). ERROR_STOP is a
# spare flop with no reset or enable, so its next state is built from gates:
# !reset & (write_enable ? data : ERROR_STOP). A gate is placed by the A0
# cells it joins (reads), by the driver of an A0 signal (source:SIGNAL), or
# beside the gate of another function (spare:NAME). The next state lies far
# from the register file, so the CTRL write enable and data reach it through
# spare buffers by their drivers, which keep the slew at their A0 loads, and
# ERROR_STOP goes back to the corner through a spare buffer by the flop. The
# read data registers lie halfway down the centre channel, between the
# spare groups, so bit 2's last gate stands beside its first, by the decode.
set functions {
  id_bit_0_n      NAND2 {read_0 word_0_n}                id_bit_0_n     reads
  id_bit_0        INV   {id_bit_0_n}                     load:read_0    reads
  id_bit_1_n      NOR2  {read_1_term word_0}             id_bit_1_n     reads
  id_bit_1        INV   {id_bit_1_n}                     load:read_1    reads
  ctrl_word_n     NAND2 {words_0_3 word_1_of_4}          ctrl_word_n    reads
  ctrl_bit_2      NOR2  {ctrl_word_n stop_far}           ctrl_bit_2     reads
  read_2_n        NOR2  {read_2 ctrl_bit_2}              read_2_n       reads
  read_2_new      INV   {read_2_n}                       load:read_2    spare:read_2_n
  stop            INV   {stop_far}                       stop           reads
  ingress_stop_n  NAND2 {stop error_seen}                ingress_stop_n reads
  ingress_enable  INV   {ingress_enable_n}               ingress_enable reads
  ingress_allow_n NAND2 {ingress_enable ingress_stop_n}  load:ingress   reads
  enable_far      BUF   {write_enable}                   enable_far     source:write_enable
  data_far        BUF   {data_n}                         data_far       source:data_n
  stop_hold       NOR2  {stop_n enable_far}              stop_hold      source:write_enable
  enable_far_n    INV   {enable_far}                     enable_far_n   spare:stop_hold
  stop_far        BUF   {stop_n}                         stop_far       spare:stop_hold
  stop_write      NOR2  {data_far enable_far_n}          stop_write     spare:stop_hold
  stop_next_n     NOR2  {stop_hold stop_write}           stop_next_n    spare:stop_hold
  stop_next       NOR2  {reset stop_next_n}              flop:D         spare:stop_hold
}
array set spare_cell {
  NOR2 NOR2x1_ASAP7_75t_R NAND2 NAND2x1_ASAP7_75t_R INV INVx2_ASAP7_75t_R BUF BUFx4f_ASAP7_75t_R
  FLOP SDFHx1_ASAP7_75t_R
}

# List the free spares of each kind
# A spare is free while every input but clock, scan enable and scan input is
# on one of its group's tie nets.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin in {CLK SE SI}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

set free {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match spare_*_tie_* [$inst getName]] && [spare_free $inst]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
dict for {master insts} $free {
  puts "a1: [llength $insts] free spares of $master"
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take the free spare of a kind nearest to a set of cells
proc take_spare {master cells} {
  global free
  if {[llength $cells] == 0} {
    error "a1: no cell to place a $master by"
  }
  set xs [lmap inst $cells { lindex [centre_of $inst] 0 }]
  set ys [lmap inst $cells { lindex [centre_of $inst] 1 }]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best ""
  foreach inst [dict get $free $master] {
    lassign [centre_of $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "a1: no free $master left"
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  return $best
}

# Cells of A0 that a signal or a load joins
# Scan inputs and spares are left out: a chain's next flop can stand far
# off, and a spare already taken says nothing of where the logic is.
proc signal_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ni {SI SE CLK} && ![string match spare_* [[$iterm getInst] getName]]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

# Find the A0 cells that each function joins
# A function between two new gates takes those of the functions that read
# it as well.
set dbu [$block getDbUnitsPerMicron]
foreach {name kind inputs output place} $functions {
  set cells {}
  foreach input $inputs {
    if {[info exists signal($input)]} {
      set cells [concat $cells [signal_cells $signal($input)]]
    }
  }
  if {[string match load:* $output]} {
    lappend cells [$load([string range $output 5 end]) getInst]
  }
  set own($name) $cells
}

# Take a spare for each function, in the order of the list
# Each takes the free spare nearest to its place. The read data gates come
# first, because their paths from the tracker's status have the least slack
# (about 350 ps at the start), then the gates into raster_ready, then the
# next state of ERROR_STOP.
foreach {name kind inputs output place} $functions {
  lassign [split $place :] rule what
  switch $rule {
    reads {
      set cells $own($name)
      foreach {reader reader_kind reader_inputs reader_output reader_place} $functions {
        if {$output in $reader_inputs} {
          set cells [concat $cells $own($reader)]
        }
      }
    }
    source {
      set cells [lmap iterm [$signal($what) getITerms] {
        if {[$iterm isOutputSignal]} { $iterm getInst } else { continue }
      }]
    }
    spare {
      set cells [list $spare($what)]
    }
    default {
      error "a1: $name has no place rule $rule"
    }
  }
  set spare($name) [take_spare $spare_cell($kind) [lsort -unique $cells]]
}

# Take the flop nearest to the gates of its next state
set flop [take_spare $spare_cell(FLOP) [list $spare(stop_next) $spare(stop_next_n)]]
set stop_n_net [[$flop findITerm QN] getNet]
set signal(stop_n) $stop_n_net
puts "a1: ERROR_STOP is [$flop getName] at [lmap v [centre_of $flop] { format %.2f [expr {double($v) / $dbu}] }] um"

# Move a pin of an A0 cell to a new net
# The ECO revision keeps its registers from repair, so the hold is lifted
# for the move alone.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

# Make the nets between new gates
foreach {name kind inputs output place} $functions {
  if {![string match load:* $output] && $output ne "flop:D"} {
    set signal($output) [odb::dbNet_create $block a1_$name]
  }
}

# Wire each function
set touched [list $stop_n_net]
set made {}
foreach {name kind inputs output place} $functions {
  set gate $spare($name)

  # Free the spare from its hold while it is wired, and hold it again after
  $gate setDoNotTouch 0

  # Free the inputs from their tie nets and join them to the function
  set pins [lmap iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }]
  if {[llength $pins] != [llength $inputs]} {
    error "a1: [$gate getName] has [llength $pins] inputs, $name needs [llength $inputs]"
  }
  foreach iterm $pins input $inputs {
    lappend touched [$iterm getNet]
    $iterm disconnect
    if {![info exists signal($input)]} {
      error "a1: $name reads $input, which no gate makes"
    }
    $iterm connect $signal($input)
    lappend touched $signal($input)
  }

  # Drive the output net, a new one or a load taken over
  set out_iterm [lindex [lmap iterm [$gate getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }] 0]
  if {[string match load:* $output]} {
    set iterm $load([string range $output 5 end])
    lappend touched [$iterm getNet]
    set net [odb::dbNet_create $block a1_$name]
    move_pin $iterm $net
  } elseif {$output eq "flop:D"} {
    set iterm [$flop findITerm D]
    lappend touched [$iterm getNet]
    set net [odb::dbNet_create $block a1_$name]
    move_pin $iterm $net
  } else {
    set net $signal($output)
  }
  $out_iterm connect $net
  $gate setDoNotTouch 1
  lappend touched $net
  lappend made $name [$gate getName]
  puts "a1: $name on [$gate getName] ([[$gate getMaster] getName]) at\
    [lmap v [centre_of $gate] { format %.2f [expr {double($v) / $dbu}] }] um"
}

# Destroy the old wires of every touched net
set touched [lsort -unique $touched]
set names {}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names [$net getName]
}
puts "a1: [llength $names] nets to route: $names"

# Check that no cell changed
set edit_cells [cell_record]
dict for {name layout} $start_cells {
  if {![dict exists $edit_cells $name] || [dict get $edit_cells $name] ne $layout} {
    error "a1: $name changed"
  }
}
if {[dict size $edit_cells] != [dict size $start_cells]} {
  error "a1: [dict size $start_cells] cells at the start and [dict size $edit_cells] now"
}
set edit_nets [net_record]
set changed {}
dict for {name ends} $edit_nets {
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $ends} {
    lappend changed $name
  }
}
puts "a1: [dict size $start_cells] cells as at the start, [llength $changed] nets with new connections"

# Write the edited layout and the nets to route
write_def $::env(WORK_DIR)/a1_edit.def
set out [open $::env(WORK_DIR)/a1_touched.txt w]
puts $out [join $names \n]
close $out
set out [open $reports/a1_spares.txt w]
puts $out "ERROR_STOP [$flop getName]"
foreach {name gate} $made {
  puts $out "$name $gate"
}
close $out
