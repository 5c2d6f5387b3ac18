# Design loading

set_thread_count $::env(NUM_CORES)

# Read the timing views, of the slow corner alone or of each corner named
if {[info exists ::env(TIMING_CORNERS)]} {
  define_corners {*}$::env(TIMING_CORNERS)
  foreach corner $::env(TIMING_CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
}

# Read the design, from the netlist in the first stage and the database later
if {[info exists ::env(LOAD_DB)]} {
  read_db $::env(LOAD_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(SYNTH_NETLIST)
  link_design $::env(DESIGN_NAME)
}

# Constrain and set wire values
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(LAYOUT_DONT_USE_CELLS)
proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
if {[info exists ::env(LOAD_DB)]} {
  set_layers
}

# Report timing at the slow corner
proc report_stage {stage} {
  set reports $::env(REPORTS_DIR)
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_setup.txt
  report_worst_slack -max -digits 1 > $reports/${stage}_summary.txt
  report_tns -digits 1 >> $reports/${stage}_summary.txt
  report_design_area >> $reports/${stage}_summary.txt
  puts "$stage: worst slack [format %.1f [sta::worst_slack -max]] ps, total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
}

# Source a tool's own settings for a stage, where the tool has a hook for it
proc tool_hook {stage} {
  set hook $::env(TOOL_HOOKS)/$stage.tcl
  if {[file exists $hook]} {
    uplevel 1 [list source $hook]
  }
}
