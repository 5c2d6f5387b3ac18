# Cuyo-ROU top constraints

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
  set core_period 10000.0
} elseif {[info exists ::grade_period]} {
  set core_period $::grade_period
} else {
  set core_period 1142.857
}
create_clock -name clk -period $core_period [get_ports clk]

# Register bus clock
if {$mode eq "shift"} {
  set bus_period 10000.0
} else {
  set bus_period 2285.714
}
create_clock -name s_axi_aclk -period $bus_period [get_ports s_axi_aclk]

# Uncertainty and the built tree
set_clock_uncertainty -setup 34 [get_clocks {clk s_axi_aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk s_axi_aclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk s_axi_aclk}]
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
# Every input is driven by a BUFx4 in the neighbouring block, the clocks
# included. Every output drives about 50 um of wire and one input of that
# block (9 fF of wire and 1 fF of pin).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival s_axi_aclk]

# Stamp ingress and tickets, on the notch's inner edges: 40% outside
set raster_max [expr {0.40 * $core_period}]
set raster_inputs [get_ports {raster_valid raster_stamp_x[*] raster_stamp_y[*] raster_quad_mask[*]}]
set_input_delay {*}$core -max $raster_max $raster_inputs
set_input_delay {*}$core -min 0 $raster_inputs
set ticket_outputs [get_ports {raster_ready ticket_valid ticket_slot[*] ticket_ready[*]}]
set_output_delay {*}$core -max $raster_max $ticket_outputs
set_output_delay {*}$core -min 0 $ticket_outputs

# Retire and release, on the west edge: 45% outside
set retire_max [expr {0.45 * $core_period}]
set retire_inputs [get_ports {retire_valid retire_slot[*]}]
set_input_delay {*}$core -max $retire_max $retire_inputs
set_input_delay {*}$core -min 0 $retire_inputs
set release_outputs [get_ports {retire_credit release_valid release_slot[*]}]
set_output_delay {*}$core -max $retire_max $release_outputs
set_output_delay {*}$core -min 0 $release_outputs

# Register bus, on the south edge: 40% of the bus clock outside, 914 ps in mode func
set bus_max [expr {0.40 * $bus_period}]
set bus_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set bus_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
  s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$bus -max $bus_max $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max $bus_max $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# Scan, on the south edge: 40% outside
# Chains 12 to 14 are the top's clk registers and chain 15 its s_axi_aclk
# registers, so chain 15 is timed against the bus clock. Scan enable and test
# mode switch only under the shift clock, so in the layout mode, which times
# them at the core clock, they get the whole cycle.
set scan_max [expr {0.40 * $core_period}]
set scan_controls [get_ports {scan_en test_mode}]
if {$mode eq "layout"} {
  set_input_delay {*}$core -max 0 $scan_controls
} else {
  set_input_delay {*}$core -max $scan_max $scan_controls
}
set_input_delay {*}$core -min 0 $scan_controls
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $scan_max [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max $scan_max [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$bus -max $bus_max [get_ports {scan_in[15]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$bus -max $bus_max [get_ports {scan_out[15]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[15]}]

# Resets
# In shift mode test_mode passes both resets straight to the registers, and
# the tester drives them like the scan inputs. The layout mode times them so
# too, so that the flow repairs the removal checks at the reset synchronizers,
# which only shift mode has.
set async_resets [get_ports {rst_n s_axi_aresetn}]
if {$mode ne "func"} {
  set_input_delay {*}$core -max $scan_max [get_ports rst_n]
  set_input_delay {*}$core -min 0 [get_ports rst_n]
  set_input_delay {*}$bus -max $bus_max [get_ports s_axi_aresetn]
  set_input_delay {*}$bus -min 0 [get_ports s_axi_aresetn]
} else {
  # Otherwise rst_n and s_axi_aresetn clear the two-flop reset synchronizers,
  # and rst_n enters the register bus side's own synchronizer. None of these
  # has a port budget, so their delay is bounded by the core period, and hold
  # does not apply.
  set_max_delay -ignore_clock_latency -from $async_resets $core_period
  set_false_path -hold -from $async_resets

  # s_axi_aresetn also gates the two response valids, which the master
  # samples on s_axi_aclk. That path gets the bus period less the 40% input
  # budget of every other register bus input, and the outputs keep theirs.
  set_max_delay -ignore_clock_latency -from [get_ports s_axi_aresetn] \
    -to [get_ports {s_axi_bvalid s_axi_rvalid}] [expr {$bus_period - $bus_max}]
}

# Register bus crossing
# The request and the acknowledge each pass a two-flop synchronizer, and the
# access fields and the read data are held for as long as the request or the
# acknowledge that covers them. A bound of one core period in both directions
# settles the held data before the second synchronizer stage can see its
# control, and hold does not apply between the two asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks s_axi_aclk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks s_axi_aclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks s_axi_aclk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks s_axi_aclk]
