# Routes of stepping A1

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(WORK_DIR)/a1_held.def
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route the touched nets among the held wires
# Every other net is special wiring here, so the router lays these nets
# alone and moves no other wire.
global_route -critical_nets_percentage 0 -congestion_report_file $::env(REPORTS_DIR)/a1_groute_congestion.rpt
detailed_route -no_timing -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $::env(REPORTS_DIR)/a1_route_drc.rpt -verbose 1
write_def $::env(WORK_DIR)/a1_routed.def
