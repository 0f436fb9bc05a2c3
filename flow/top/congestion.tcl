source flow/common/open.tcl

# GLOBAL ROUTE
# Only a check of the placement: the routes are not kept.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -verbose -allow_congestion -congestion_report_file $::env(REPORT).markers
