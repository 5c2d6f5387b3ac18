# Flat timing case constraints

# Clock by mode
if {$::env(SIGNOFF_MODE) eq "shift"} {
  set period 10000.0
} else {
  set period 1142.857
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay -clock clk -max [expr {0.4 * $period}] [get_ports data_in]
set_input_delay -clock clk -min 50 [get_ports data_in]
set_output_delay -clock clk -max [expr {0.4 * $period}] [get_ports data_out]
set_output_delay -clock clk -min 0 [get_ports data_out]
