# Final checks of the router

# Count the markers left on the filled layout, routing nothing
detailed_route -check_only -output_drc $reports/6_final_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
