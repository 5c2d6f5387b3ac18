# Cuyo-ROU ECO constraints

# Stamp ingress and tickets: 50% outside
# This file is read after constraints/cuyo_rou.sdc. The next chip floorplan
# gives the rasterizer half of the core period for each of these ports, so
# their late delays replace the base revision's 40%. The early delays stay
# at 0.
source /opt/signoff/sdc.tcl
set eco_core [at_mean_arrival clk]
set eco_raster_max [expr {0.50 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$eco_core -max $eco_raster_max \
  [get_ports {raster_valid raster_stamp_x[*] raster_stamp_y[*] raster_quad_mask[*]}]
set_output_delay {*}$eco_core -max $eco_raster_max \
  [get_ports {raster_ready ticket_valid ticket_slot[*] ticket_ready[*]}]
