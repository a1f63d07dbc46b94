source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

read_db $::env(FLOW_IN)
set_routing_layers -signal $signal_layers

# global route of the placed layout with the route stage's adjustments, kept even where it overflows
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(FLOW_OUT).rpt -congestion_iterations $route_congestion_iterations
write_guides $::env(FLOW_OUT).guides
