current_design cuyo_rou
create_clock -name clk -period 1.142857 [get_ports {clk}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_a/CLK}] [get_ports {raster_valid}]
set_input_delay 0.571429 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_a/CLK}] [get_ports {raster_valid}]
set_input_delay 0.571429 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_a/CLK}] [get_ports {raster_stamp_x[0]}]
set_output_delay 0.571429 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_a/CLK}] [get_ports {raster_ready}]
set_output_delay 0.457143 -clock [get_clocks {clk}] -max -add_delay [get_ports {ticket_valid}]
set_input_delay 0.514286 -clock [get_clocks {clk}] -max -add_delay [get_ports {retire_valid}]
