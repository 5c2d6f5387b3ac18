# Epoch bank constraints

# Mode
# Sign-off names the mode. The layout flow names none, so that scan_en and
# test_mode stay free and the shift paths get hold repair at the core clock.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode layout
}

# Core clock
# 875 MHz in the layout mode and in func, unless the constraints of a speed
# grade have set grade_period (in ps) before sourcing these
if {$mode eq "shift"} {
  set period 10000.0
} elseif {[info exists ::grade_period]} {
  set period $::grade_period
} else {
  set period 1142.857
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so it gets twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Test controls
# Functional mode holds scan shift and test mode off.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Shift mode holds scan shift and test mode on.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Drivers and loads
# Every input comes from a channel repeater, and every output drives the first
# repeater of its channel wire, about 50 um of M4 or M5 away (9 fF of wire and
# 1 fF of pin).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# The clock port's driver is left out while the partition's timing views are
# written, since every arc of the model would count it.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# Port budgets
# Every port is registered on both sides of the channel, so a crossing is one
# register to register path in three parts: 30% of the period inside the sending
# partition, 40% in the channel and 30% inside the receiving one. The longest
# channel wire, from the tracker across the corner of the L to bank 3, is about
# 270 um, which takes about 200 ps at SS with repeaters, well inside its 457 ps.
# The outside of each port therefore gets 70% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_max [expr {0.70 * $period}]

# Hub interface: quads in, results and credits out
set hub_inputs [get_ports {quad_valid quad_index[*] quad_slot[*] quad_covered cfg_hold_limit[*]}]
set hub_outputs [get_ports {quad_credit result_valid result_ticket[*] result_wait waiter_free[*] status_hold status_occupancy[*] status_ready}]
set_input_delay {*}$outside -max $port_max $hub_inputs
set_input_delay {*}$outside -min 0 $hub_inputs
set_output_delay {*}$outside -max $port_max $hub_outputs
set_output_delay {*}$outside -min 0 $hub_outputs

# Retire interface: retires in from the tracker's record, wakes out to it
set retire_inputs [get_ports {retire_valid retire_index[*] retire_ticket[*]}]
set wake_outputs [get_ports {wake_valid wake_slot[*]}]
set_input_delay {*}$outside -max $port_max $retire_inputs
set_input_delay {*}$outside -min 0 $retire_inputs
set_output_delay {*}$outside -max $port_max $wake_outputs
set_output_delay {*}$outside -min 0 $wake_outputs

# Reset from the top's reset register
set_input_delay {*}$outside -max $port_max [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
# Scan enable and test mode switch only under the shift clock. The layout
# mode times them at the core clock, so there they get the whole cycle, which
# keeps their buffer trees short without repair spent on paths that never
# switch at that speed.
set scan_controls [get_ports {scan_en test_mode}]
if {$mode eq "layout"} {
  set_input_delay {*}$outside -max 0 $scan_controls
} else {
  set_input_delay {*}$outside -max $port_max $scan_controls
}
set_input_delay {*}$outside -min 0 $scan_controls
set_input_delay {*}$outside -max $port_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $port_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
